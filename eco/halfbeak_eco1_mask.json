{
  "top": "halfbeak",
  "files": [
    "build/eco1/mask/src/rtl/hb_sync.sv",
    "build/eco1/mask/src/rtl/hb_reset_sync.sv",
    "build/eco1/mask/src/rtl/hb_clock_gate.sv",
    "build/eco1/mask/src/rtl/hb_sram_256x64.sv",
    "build/eco1/mask/src/rtl/hb_booth_recode.sv",
    "build/eco1/mask/src/rtl/hb_booth_row.sv",
    "build/eco1/mask/src/rtl/hb_csa_level.sv",
    "build/eco1/mask/src/rtl/hb_dot2.sv",
    "build/eco1/mask/src/rtl/hb_lane.sv",
    "build/eco1/mask/src/rtl/hb_edge_in.sv",
    "build/eco1/mask/src/rtl/hb_sequencer.sv",
    "build/eco1/mask/src/rtl/hb_gain_multiplier.sv",
    "build/eco1/mask/src/rtl/hb_out_stage.sv",
    "build/eco1/mask/src/rtl/hb_apb_if.sv",
    "build/eco1/mask/src/rtl/hb_csr.sv",
    "build/eco1/mask/src/rtl/halfbeak.sv"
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
      "build/eco1/mask/src/tb/halfbeak_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench",
      "tests/cases/mask"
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
      "+test=order",
      "+test=tile_count",
      "+test=mask"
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
