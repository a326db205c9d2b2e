# Clock tree from clk over every register, clock gate and SRAM clock pin
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# The kit's fanout limit of 8 holds on the clock too. Skew stays bounded, because port registers must sit
# near the mean arrival and each SRAM's capture registers near its clock pin.
set tree_options [step_options clock_tree]
if {[info exists tree_cells]} {
    lappend tree_options -buf_list $tree_cells
}
clock_tree_synthesis -sink_clustering_size $tree_fanout {*}$tree_options
detailed_placement
estimate_parasitics -placement

report_clock_latency -digits 3 > $reports/latency.txt
report_clock_skew -digits 3 > $reports/skew.txt
