# Libraries, design and constraints for every stage
# The kit's views as the flow platform holds them, which sign-off reads too.
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2
# A release with other SRAMs names them in its settings.
if {![info exists srams]} {
    set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
}

# Slow corner for setup, fast corner for hold (hold is repaired at both). The SRAMs' timing comes from the
# kit's own folder, because the platform's copy limits the read data pins to a load of nearly nothing.
define_corners slow fast
foreach {corner cells sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $views/lib/sg13g2_stdcell_$cells.lib
    foreach sram $srams {
        read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
}

# the netlist for the first stage, the last stage's database after it
if {$::env(FLOW_INPUT) ne ""} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $views/lef/sg13g2_tech.lef
    read_lef $views/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $views/lef/$sram.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design fde
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

read_sdc $::env(FLOW_SDC)

# wires
source $views/setRC.tcl

# Scan flops come from the swap alone, and the platform's clock gates and hold cell are not for repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# The layout tool's own options for some steps, where its make include names them
proc step_options {step} {
    if {[info exists ::step_options($step)]} {
        return $::step_options($step)
    }
    return {}
}
if {[info exists ::env(FLOW_OPTIONS)]} {
    source $::env(FLOW_OPTIONS)
}

# Port budgets count from the mean clock arrival, which only a built tree gives, so the stages behind the
# tree read the constraints again once the wires are estimated. The delays read before are replaced.
proc read_constraints_on_tree {} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}
