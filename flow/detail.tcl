# Repair, legal placement and the placed figures
set_routing_layers -signal $signal_layers -clock $signal_layers

# Repair buffers join the group of the register that they serve, but only the registers belong in the
# strip at the pins. Legalized into it, a buffer would be dragged far from its net.
proc release_buffers {block} {
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            if {[$inst findITerm SCD] eq "NULL"} {
                $group removeInst $inst
            }
        }
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup
release_buffers $block
detailed_placement

# Legalizing moves the cells that repair put over the macros by up to a few hundred microns, so the
# wires that it stretched get a second repair.
estimate_parasitics -placement
repair_design
repair_timing -setup
release_buffers $block
detailed_placement
optimize_mirroring
check_placement -verbose
set cells_legal 1
estimate_parasitics -placement

# slow corner, functional mode
report_worst_slack -max -digits 3 > $reports/worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/worst_slack.txt
report_tns -digits 3 >> $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# the read that binds a release's clock, where its settings name one
if {[info exists watch_node_store_read]} {
    source flow/node_store_read.tcl
}

report_design_area > $reports/area.txt

# the worst endpoints by unit, the lanes apart: worst slack, endpoints that fail and those within 0.5 ns
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return ports }
    set name [string map {\\ {}} [get_full_name [$pin instance]]]
    if {[regexp {^(gen_lane\[[0-9]+\][.][^.]+)} $name -> unit]} { return $unit }
    regsub {[.].*} $name {} unit
    return $unit
}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
    set unit [unit_of [$path endpoint]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 0 [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    lassign [dict get $units $unit] worst failing near from to
    dict set units $unit [list $worst [expr {$failing + ($slack < 0)}] [expr {$near + ($slack < 0.5)}] $from $to]
}
set table [open $reports/slack_by_unit.txt w]
puts $table [format "%-26s %8s %8s %8s  %s" unit worst failing "< 0.5" "worst path"]
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $units] {
    lassign $entry slack failing near from to
    puts $table [format "%-26s %8.3f %8d %8d  %s -> %s" $unit $slack $failing $near $from $to]
}
close $table

# congestion by a global route
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
