# Global route, repair on its wires, and antenna diodes
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
read_constraints_on_tree
repair_design {*}[step_options repair_design]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# release 1.5: hold in scan shift too (flow/shift_hold.tcl)
if {[info exists hold_in_shift]} {
    set hold_margin_now $hold_margin
    source flow/shift_hold.tcl
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Diodes only where the rule needs them, with some margin, since the router cures the rest by layer hops.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports/antennas.txt
check_placement -verbose
set cells_legal 1

estimate_parasitics -global_routing
source flow/timing_reports.tcl
