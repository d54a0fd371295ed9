{
  "top": "mpdtc",
  "files": [
    "build/eco/rtl/mpdtc_lane_schedule_pkg.sv",
    "build/eco/rtl/mpdtc.sv",
    "build/eco/rtl/mpdtc_bcast.sv",
    "build/eco/rtl/mpdtc_clock_gate.sv",
    "build/eco/rtl/mpdtc_coef.sv",
    "build/eco/rtl/mpdtc_divider.sv",
    "build/eco/rtl/mpdtc_enum.sv",
    "build/eco/rtl/mpdtc_lane.sv",
    "build/eco/rtl/mpdtc_lane_bank.sv",
    "build/eco/rtl/mpdtc_lane_broadcast.sv",
    "build/eco/rtl/mpdtc_lane_ceiling.sv",
    "build/eco/rtl/mpdtc_lane_datapath.sv",
    "build/eco/rtl/mpdtc_lane_extrap.sv",
    "build/eco/rtl/mpdtc_lane_select.sv",
    "build/eco/rtl/mpdtc_mult.sv",
    "build/eco/rtl/mpdtc_output.sv",
    "build/eco/rtl/mpdtc_predict.sv",
    "build/eco/rtl/mpdtc_reduce.sv",
    "build/eco/rtl/mpdtc_reset_sync.sv",
    "build/eco/rtl/mpdtc_sram.sv",
    "build/eco/rtl/mpdtc_stream.sv"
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
    "top": "mpdtc_tb",
    "files": [
      "build/eco/tb/mpdtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=config_swap",
      "+test=candidates",
      "+test=infeasible",
      "+test=ties",
      "+test=framing",
      "+test=unconfigured",
      "+test=reset",
      "+test=ceiling",
      "+test=long_length",
      "+test=backpressure",
      "+test=workload",
      "+test=datapath"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpdtc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "mpdtc_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mpdtc.func.sdc",
      "constraints/mpdtc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
