# Repair behind the clock tree: limits, setup at the slow corner, hold at both
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement
read_constraints_on_tree

# limits, the scan enable's buffer tree included
repair_design {*}[step_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set cells_legal 1
estimate_parasitics -placement

source flow/timing_reports.tcl
