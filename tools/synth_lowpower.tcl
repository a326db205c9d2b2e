# Synthesis of fde for release 1.2 at the slow corner, with inferred clock gates: result folder, constraints, then the RTL files
lassign $argv result constraints
set sources [lrange $argv 2 end]
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# The cells' slow-corner views as the flow platform holds them, which sign-off reads too, and the SRAMs'
# from the kit's own folder, whose read data pins have a usable load limit. SRAMs last.
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $views/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_EXTRA_SRAMS)]} {
    foreach sram $::env(SYNTH_EXTRA_SRAMS) {
        read_liberty $srams/${sram}_slow_1p08V_125C.lib
    }
}

# The technology LEF gives the wires of the process. Without it the library's wire-load model doubles the
# block.
read_lef $views/lef/sg13g2_tech.lef
read_lef $views/lef/sg13g2_stdcell.lef
read_lef $views/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $views/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
if {[info exists ::env(SYNTH_EXTRA_SRAMS)]} {
    foreach sram $::env(SYNTH_EXTRA_SRAMS) {
        read_lef $views/lef/$sram.lef
    }
}

# Scan flops come only from the layout's swap, so synthesis maps to plain flops that all have a scan twin.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# registers as written, for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped so that the flat netlist names every cell by its unit.
set_keep_hierarchy -all -across

read_rtl -top fde {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# Clock gates from the load enables of the RTL, with the test enable that the layout connects to scan_en
set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS)

synthesize -stages $result/stages
write_hints $result/hints

report_results > $result/results.txt
report_cell_usage > $result/cells_by_module.txt
report_cell_usage -flat > $result/cells.txt
report_estimate > $result/estimate.txt
write_netlist -flat -paths $result/fde.v
