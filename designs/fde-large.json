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
