# Detailed route on the guides of the global stage
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $reports/antennas.txt
