{
  "top": "evb",
  "files": [
    "build/evict/src/rtl/evb_pkg.sv",
    "build/evict/src/rtl/evb_sync.sv",
    "build/evict/src/rtl/evb_reset_sync.sv",
    "build/evict/src/rtl/evb_clock_gate.sv",
    "build/evict/src/rtl/evb_sram_512x64.sv",
    "build/evict/src/rtl/evb_sram_256x48.sv",
    "build/evict/src/rtl/evb_sram_256x64.sv",
    "build/evict/src/rtl/evb_sram_256x16.sv",
    "build/evict/src/rtl/evb_ingress.sv",
    "build/evict/src/rtl/evb_bank_port.sv",
    "build/evict/src/rtl/evb_directory.sv",
    "build/evict/src/rtl/evb_completion.sv",
    "build/evict/src/rtl/evb_aging.sv",
    "build/evict/src/rtl/evb_output_store.sv",
    "build/evict/src/rtl/evb_output.sv",
    "build/evict/src/rtl/evb_ahb.sv",
    "build/evict/src/rtl/evb_control.sv",
    "build/evict/src/rtl/evb_mbist.sv",
    "build/evict/src/rtl/evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evb_tb",
    "files": [
      "build/evict/src/tb/evb_ref_pkg.sv",
      "build/evict/src/tb/evb_stim_pkg.sv",
      "build/evict/src/tb/evb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=collide",
      "+test=aging",
      "+test=errors",
      "+test=bank_full",
      "+test=long",
      "+test=mixed",
      "+test=registers",
      "+test=resets",
      "+test=mbist"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/evict/src/tb/evb_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/evb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
