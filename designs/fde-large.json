{
  "top": "fde",
  "files": [
    "build/fde-large/rtl/clock_gate.sv",
    "build/fde-large/rtl/sram_1024x64.sv",
    "build/fde-large/rtl/sram_512x64.sv",
    "build/fde-large/rtl/sram_64x64.sv",
    "build/fde-large/rtl/reset_ctrl.sv",
    "build/fde-large/rtl/dl_link.sv",
    "build/fde-large/rtl/packet_decoder.sv",
    "build/fde-large/rtl/ul_link.sv",
    "build/fde-large/rtl/mbist.sv",
    "build/fde-large/rtl/tile_store.sv",
    "build/fde-large/rtl/bank_arbiter.sv",
    "build/fde-large/rtl/pixel_xbar.sv",
    "build/fde-large/rtl/node_store.sv",
    "build/fde-large/rtl/node_file.sv",
    "build/fde-large/rtl/leaf_store.sv",
    "build/fde-large/rtl/window_seq.sv",
    "build/fde-large/rtl/tree_lane.sv",
    "build/fde-large/rtl/landmark_unit.sv",
    "build/fde-large/rtl/track_table.sv",
    "build/fde-large/rtl/record_out.sv",
    "build/fde-large/rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fde_tb",
    "files": [
      "build/large_bench/tb/fde_bench_pkg.sv",
      "build/large_bench/tb/reset_model.sv",
      "build/large_bench/tb/link_sender.sv",
      "build/large_bench/tb/link_receiver.sv",
      "build/large_bench/tb/link_monitor.sv",
      "build/large_bench/tb/record_checker.sv",
      "build/large_bench/tb/reset_monitor.sv",
      "build/large_bench/tb/bist_driver.sv",
      "build/large_bench/tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_large"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=broadcast",
      "+test=busy",
      "+test=reset",
      "+test=conflict",
      "+test=bitmap",
      "+test=bist +sram_fault=u_tile_store.u_bank2",
      "+test=corners +sram_fault=u_node_store.u_macro1 +sram_fault_upper",
      "+test=faces",
      "+test=murphi",
      "+test=murphi +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_evals_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
