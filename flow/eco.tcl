# ECO on the routed database: repair on extracted wires, then a route of the nets that changed
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The routed wires are extracted once, and the nets that the ECO changes are estimated from then on.
extract_parasitics -for_timing -ext_model_file $views/rcx_patterns.rules
read_constraints_on_tree
report_worst_slack -max -digits 3 > $reports/before.txt
report_worst_slack -min -digits 3 >> $reports/before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/before.txt

# Cells that stand stay where they are, so that only new and resized cells move.
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing [$inst getName]
    }
}

set touched {}
global_route -start_incremental

repair_design {*}[step_options repair_design]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# release 1.5: hold in scan shift too (flow/shift_hold.tcl)
if {[info exists hold_in_shift]} {
    set hold_margin_now $eco_hold_margin
    source flow/shift_hold.tcl
}

proc set_status {block names status} {
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}
set_status $block $standing LOCKED
detailed_placement
set_status $block $standing PLACED

# The nets whose pins changed are routed afresh.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/route_drc.rpt \
    -droute_end_iter $route_iterations
check_antennas -report_file $reports/antennas.txt
