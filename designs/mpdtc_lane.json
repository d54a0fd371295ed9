{
  "top": "mpdtc_lane",
  "files": [
    "rtl/mpdtc_lane_schedule_pkg.sv",
    "rtl/mpdtc_lane.sv",
    "rtl/mpdtc_lane_bank.sv",
    "rtl/mpdtc_lane_broadcast.sv",
    "rtl/mpdtc_lane_datapath.sv",
    "rtl/mpdtc_lane_extrap.sv",
    "rtl/mpdtc_lane_select.sv",
    "rtl/mpdtc_mult.sv",
    "rtl/mpdtc_divider.sv",
    "rtl/mpdtc_sram.sv",
    "rtl/mpdtc_clock_gate.sv"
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
      "tb/mpdtc_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/lane_cases"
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
      "+test=rounding"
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
