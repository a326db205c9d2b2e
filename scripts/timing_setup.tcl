# Libraries of one corner, the layout, its parasitics and the constraints, from the TIMING_* variables
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# The kit names its fast SRAM view at -55 C and its fast cells at -40 C.
set corner $::env(TIMING_CORNER)
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
    error "no corner $corner"
}
read_liberty $views/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach sram $srams {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_[dict get $sram_views $corner].lib
}

# a hardened block's own model, where its wrapper is timed
if {[info exists ::env(TIMING_LIBERTY)]} {
    foreach view $::env(TIMING_LIBERTY) {
        read_liberty $view
    }
}

# A layout comes from its DEF. A hierarchy of copies, or a block's model in a wrapper, is timed from its netlist
# with the Liberty cells alone, and keeps its instances, so that each copy takes its own parasitics.
if {[info exists ::env(TIMING_NETLIST)] && $::env(TIMING_NETLIST) ne ""} {
    foreach netlist $::env(TIMING_NETLIST) {
        read_verilog $netlist
    }
    link_design -hier $::env(TIMING_TOP)
} else {
    read_lef $views/lef/sg13g2_tech.lef
    read_lef $views/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $views/lef/$sram.lef
    }
    read_def $::env(TIMING_DEF)
}

# Parasitics come before the constraints, because the port budgets measure the clock arrival when they are read.
set spef $::env(TIMING_SPEF)
if {$spef eq "estimate"} {
    source $views/setRC.tcl
    estimate_parasitics -placement
    puts "note: parasitics estimated from the placement"
} else {
    foreach {path file} $spef {
        if {$path eq "."} {
            read_spef $file
        } else {
            read_spef -path $path $file
        }
    }
}

set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
