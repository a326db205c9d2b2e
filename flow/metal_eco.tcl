# Release 1.4.1 on the routed database of release 1.4: the oldest-entry gate's enable gains the condition that
# every track entry is valid, from the spare AND gate of the island nearest to its nets. No cell is added, moved,
# resized or removed, and only the nets whose pins change are routed again.
if {$eco_all_valid eq ""} {
    error "metal ECO: no net of the valid registers is high exactly when all 16 are, so the change needs the\
        gates of two islands"
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal ECO: net [$net getName] has no driver"
}

# The spare AND gate nearest to the gate's enable pin and both drivers, x plus y, among those still tied
set places [list [pin_place [$eco_gate findITerm GATE]] [pin_place [net_driver $eco_enable]] \
    [pin_place [net_driver $eco_all_valid]]]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_and2_0$} [$inst getName] -> island]} continue
    if {[[[$inst findITerm A] getNet] getName] ne "spare_${island}_high"} continue
    lassign [pin_place [$inst findITerm X]] x y
    set distance 0
    foreach place $places {
        set distance [expr {$distance + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst $island]
    }
}
if {$best eq ""} {
    error "metal ECO: no free spare AND gate"
}
lassign $best distance spare island
puts [format "metal ECO: %s of island %d, %.1f um to the gate and both drivers" [$spare getName] $island \
    [expr {$distance / double($dbu)}]]

# the routed wires, extracted once, for the slack before and after
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -for_timing -ext_model_file $views/rcx_patterns.rules
read_constraints_on_tree
set gate_pin [get_pins u_track_table.u_oldest_gate.u_cell/GATE]
report_checks -through $gate_pin -path_delay max -corner slow -format full_clock_expanded -digits 3 \
    > $reports/enable_before.txt
report_checks -through $gate_pin -path_delay min -corner fast -format full_clock_expanded -digits 3 \
    >> $reports/enable_before.txt

# The change: enable and all-valid into the spare gate, its output onto the clock gate
set tie [$block findNet "spare_${island}_high"]
set enable_net [odb::dbNet_create $block u_track_table.oldest_enable_valid]
global_route -start_incremental
$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $eco_enable
[$spare findITerm B] disconnect
[$spare findITerm B] connect $eco_all_valid
[$spare findITerm X] connect $enable_net
[$eco_gate findITerm GATE] disconnect
[$eco_gate findITerm GATE] connect $enable_net
$spare setDoNotTouch 1
$tie setDoNotTouch 1

# the nets whose pins changed, routed afresh
set touched [list $eco_enable $eco_all_valid $enable_net $tie]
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

# the enable's slack at 8.00 ns on the new wires
extract_parasitics -for_timing -ext_model_file $views/rcx_patterns.rules
read_constraints_on_tree
report_checks -through [get_pins u_track_table.u_oldest_gate.u_cell/GATE] -path_delay max -corner slow \
    -format full_clock_expanded -digits 3 > $reports/enable_after.txt
report_checks -through [get_pins u_track_table.u_oldest_gate.u_cell/GATE] -path_delay min -corner fast \
    -format full_clock_expanded -digits 3 >> $reports/enable_after.txt

set report [open $reports/metal_eco.txt w]
puts $report "spare [$spare getName]"
puts $report "enable [$eco_enable getName]"
puts $report "all_valid [$eco_all_valid getName]"
puts $report "new_net [$enable_net getName]"
foreach net $touched {
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [$wire getLength]
    }
    puts $report [format "routed %s %.1f" [$net getName] [expr {$length / double($dbu)}]]
}
foreach {corner kind} {slow max fast min} {
    set path [find_timing_paths -through [get_pins u_track_table.u_oldest_gate.u_cell/GATE] -path_delay $kind \
        -corner $corner]
    puts $report [format "enable_slack_%s_%s %.3f" $kind $corner [get_property $path slack]]
}
close $report

# the spare cells in use, for the spare reach check
set used [open $reports/spare_used.txt w]
puts $used [$spare getName]
close $used
