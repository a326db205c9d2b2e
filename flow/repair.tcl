# Repair behind the clock tree: limits, setup at the slow corner, hold at both
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
read_constraints_on_tree

# Release 1.5 gives the scan enable a root buffer of its own first (flow/scan_enable_tree.tcl).
if {[info exists scan_enable_root]} {
    source flow/scan_enable_tree.tcl
}
# limits, the scan enable's buffer tree included
repair_design {*}[step_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# release 1.5: hold in scan shift too (flow/shift_hold.tcl)
if {[info exists hold_in_shift]} {
    set hold_margin_now $hold_margin
    source flow/shift_hold.tcl
}
detailed_placement
check_placement -verbose
set cells_legal 1
estimate_parasitics -placement

source flow/timing_reports.tcl
