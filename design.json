{
  "top": "halfbeak",
  "files": [
    "rtl/hb_sync.sv",
    "rtl/hb_reset_sync.sv",
    "rtl/hb_clock_gate.sv",
    "rtl/hb_sram_256x64.sv",
    "rtl/hb_booth_recode.sv",
    "rtl/hb_booth_row.sv",
    "rtl/hb_csa_level.sv",
    "rtl/hb_dot2.sv",
    "rtl/hb_lane.sv",
    "rtl/hb_edge_in.sv",
    "rtl/hb_sequencer.sv",
    "rtl/hb_gain_multiplier.sv",
    "rtl/hb_out_stage.sv",
    "rtl/hb_apb_if.sv",
    "rtl/hb_csr.sv",
    "rtl/halfbeak.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "halfbeak_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/halfbeak_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=sizes",
      "+test=render",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_phase",
      "+test=order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/halfbeak_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/halfbeak_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
