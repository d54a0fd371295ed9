{
  "top": "mpdtc_lane",
  "files": [
    "build/eco/rtl/mpdtc_lane_schedule_pkg.sv",
    "build/eco/rtl/mpdtc_lane.sv",
    "build/eco/rtl/mpdtc_lane_bank.sv",
    "build/eco/rtl/mpdtc_lane_broadcast.sv",
    "build/eco/rtl/mpdtc_lane_ceiling.sv",
    "build/eco/rtl/mpdtc_lane_datapath.sv",
    "build/eco/rtl/mpdtc_lane_extrap.sv",
    "build/eco/rtl/mpdtc_lane_select.sv",
    "build/eco/rtl/mpdtc_mult.sv",
    "build/eco/rtl/mpdtc_divider.sv",
    "build/eco/rtl/mpdtc_sram.sv",
    "build/eco/rtl/mpdtc_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mpdtc_lane_tb",
    "files": [
      "build/eco/tb/mpdtc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/lane_cases/eco"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=dealt",
      "+test=order",
      "+test=gaps",
      "+test=last",
      "+test=infeasible",
      "+test=ties",
      "+test=reset",
      "+test=arithmetic",
      "+test=rounding",
      "+test=ceiling"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpdtc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mpdtc_lane.func.sdc",
      "constraints/mpdtc_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
