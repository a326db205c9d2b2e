# Hand-off views of the final layout: DEF, netlist and parasitics
set final $::env(FLOW_FINAL)
file mkdir $final
write_def $final/fde.def
write_verilog $final/fde.v
extract_parasitics -ext_model_file $views/rcx_patterns.rules
write_spef $final/fde.spef
read_spef $final/fde.spef
read_constraints_on_tree
source flow/timing_reports.tcl
