rtl/clock_gate.sv
rtl/sram_512x64.sv
rtl/sram_64x64.sv
rtl/reset_ctrl.sv
rtl/dl_link.sv
rtl/packet_decoder.sv
rtl/ul_link.sv
rtl/mbist.sv
rtl/tile_store.sv
rtl/bank_arbiter.sv
rtl/pixel_xbar.sv
rtl/node_store.sv
rtl/node_file.sv
rtl/leaf_store.sv
rtl/window_seq.sv
rtl/tree_lane.sv
rtl/landmark_unit.sv
rtl/track_table.sv
rtl/record_out.sv
rtl/fde.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/fde_bench_pkg.sv
tb/tile_bank_monitor.sv
tb/refinement_monitor.sv
tb/track_table_monitor.sv
tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
tb/reset_model.sv
tb/link_sender.sv
tb/link_receiver.sv
tb/link_monitor.sv
tb/record_checker.sv
tb/reset_monitor.sv
tb/bist_driver.sv
tb/fde_tb.sv
