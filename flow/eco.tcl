# ECO on the routed database: buffers at the ports, repair on extracted wires, then a route of the nets
# that changed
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

global_route -start_incremental

# Every port gets a buffer of its own, so that the chip sees the same cell behind each pin. A port that
# meets a register, or a net that also runs inside, gets one between them. Diodes stay on the port's net.
proc is_repeater {master} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}
set buffer_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set touched {}
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set cells {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
            lappend cells $iterm
        }
    }
    if {[llength $cells] == 1 && [is_repeater [[[lindex $cells 0] getInst] getMaster]]} continue
    if {[llength $cells] == 0} continue

    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[regsub -all {[][]} $name _]"]
    set inner [odb::dbNet_create $block "port_net_[regsub -all {[][]} $name _]"]
    foreach iterm $cells {
        $iterm disconnect
        $iterm connect $inner
    }
    # The port's net keeps its name, and the cells behind the buffer move to the inner net.
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }

    # next to the pin, inside the core
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched $net $inner
    lappend buffered $name
}
global_connect
set file [open $reports/port_buffers.txt w]
puts $file "[llength $buffered] ports buffered"
foreach name $buffered {
    puts $file "  $name"
}
close $file

repair_design {*}[step_options repair_design]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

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
