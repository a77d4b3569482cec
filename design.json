{
  "top": "vfu",
  "files": [
    "rtl/vfu.sv",
    "rtl/vfu_apb.sv",
    "rtl/vfu_bank.sv",
    "rtl/vfu_clock_gate.sv",
    "rtl/vfu_collector.sv",
    "rtl/vfu_fma_add.sv",
    "rtl/vfu_fma_adder.sv",
    "rtl/vfu_fma_align.sv",
    "rtl/vfu_fma_decode.sv",
    "rtl/vfu_fma_far.sv",
    "rtl/vfu_fma_lza.sv",
    "rtl/vfu_fma_lzc.sv",
    "rtl/vfu_fma_near.sv",
    "rtl/vfu_fma_product.sv",
    "rtl/vfu_fma_round.sv",
    "rtl/vfu_gen_state.sv",
    "rtl/vfu_issue.sv",
    "rtl/vfu_lane.sv",
    "rtl/vfu_load_port.sv",
    "rtl/vfu_reset_sync.sv",
    "rtl/vfu_rng.sv",
    "rtl/vfu_scoreboard.sv",
    "rtl/vfu_slice.sv",
    "rtl/vfu_slice_ctrl.sv",
    "rtl/vfu_sr_add.sv",
    "rtl/vfu_sr_pack.sv",
    "rtl/vfu_sr_position.sv",
    "rtl/vfu_sram_128x64.sv",
    "rtl/vfu_sram_256x128.sv",
    "rtl/vfu_sram_64x256.sv",
    "rtl/vfu_store_port.sv",
    "rtl/vfu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "vfu_tb",
    "files": [
      "tb/vfu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=formats",
      "+test=random +cases=random_1 +seed=1",
      "+test=random +cases=random_2 +seed=2",
      "+test=context",
      "+test=stalls",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vfu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "vfu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vfu/config.mk",
    "sdc": [
      "constraints/vfu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
