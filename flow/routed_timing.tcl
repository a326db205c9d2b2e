# Timing on extracted wires, once the database is written, because extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $views/rcx_patterns.rules
read_constraints_on_tree
source flow/timing_reports.tcl
