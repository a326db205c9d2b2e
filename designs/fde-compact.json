{
  "top": "fde",
  "files": [
    "build/fde-compact/rtl/clock_gate.sv",
    "build/fde-compact/rtl/sram_512x64.sv",
    "build/fde-compact/rtl/sram_64x64.sv",
    "build/fde-compact/rtl/reset_ctrl.sv",
    "build/fde-compact/rtl/dl_link.sv",
    "build/fde-compact/rtl/packet_decoder.sv",
    "build/fde-compact/rtl/ul_link.sv",
    "build/fde-compact/rtl/mbist.sv",
    "build/fde-compact/rtl/tile_store.sv",
    "build/fde-compact/rtl/bank_arbiter.sv",
    "build/fde-compact/rtl/pixel_xbar.sv",
    "build/fde-compact/rtl/node_store.sv",
    "build/fde-compact/rtl/node_file.sv",
    "build/fde-compact/rtl/leaf_store.sv",
    "build/fde-compact/rtl/window_seq.sv",
    "build/fde-compact/rtl/tree_lane.sv",
    "build/fde-compact/rtl/landmark_unit.sv",
    "build/fde-compact/rtl/track_table.sv",
    "build/fde-compact/rtl/record_out.sv",
    "build/fde-compact/rtl/fde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "tb/fde_bench_pkg.sv",
      "tb/reset_model.sv",
      "tb/link_sender.sv",
      "tb/link_receiver.sv",
      "tb/link_monitor.sv",
      "tb/record_checker.sv",
      "tb/reset_monitor.sv",
      "tb/bist_driver.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=corners",
      "+test=faces",
      "+test=murphi",
      "+test=murphi +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fde_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fde_func_125.sdc"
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
