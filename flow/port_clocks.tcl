# Port registers toward the mean clock arrival, on the routed database
# Behind the inferred gates most registers are clocked later than the free-running ones, so the mean arrival
# follows the gated branches and some port registers fall early. Each early port register gets a buffer in front
# of its clock pin, and the leaf driver of a late one is sized up. Arrivals are read on the extracted wires at
# the slow corner, the first, because the placement's estimate placed them too far from where routing left them.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
extract_parasitics -for_timing -ext_model_file $views/rcx_patterns.rules
read_constraints_on_tree

proc port_clock_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc port_clock_offsets {arrivals registers} {
    set sum 0.0
    foreach arrival [dict values $arrivals] {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set offsets {}
    foreach register $registers {
        set pin "$register/CLK"
        if {[dict exists $arrivals $pin]} {
            dict set offsets $pin [expr {[dict get $arrivals $pin] - $mean}]
        }
    }
    return [list $mean $offsets]
}

proc port_clock_range {offsets} {
    set values [lsort -real [dict values $offsets]]
    return [format "%+.0f to %+.0f ps" [expr {[lindex $values 0] * 1000}] [expr {[lindex $values end] * 1000}]]
}

# port registers, as the clock tree check finds them
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
set port_registers [dict keys $port_registers]

lassign [port_clock_offsets [port_clock_arrivals] $port_registers] mean offsets
puts [format "port clocks: %d port registers, mean arrival %.3f ns, offsets %s before" [dict size $offsets] $mean \
    [port_clock_range $offsets]]

# early registers, grouped by their leaf net
set early {}
set late {}
dict for {pin offset} $offsets {
    set iterm [$block findITerm [string map {/ :} $pin]]
    if {$iterm eq "NULL"} {
        set inst [$block findInst [file dirname $pin]]
        set iterm [$inst findITerm [file tail $pin]]
    }
    set net [[$iterm getNet] getName]
    if {$offset < -$port_clock_early} {
        dict lappend early $net $pin
    } elseif {$offset > $port_clock_late} {
        dict lappend late $net $pin
    }
}

set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing [$inst getName]
    }
}
global_route -start_incremental

set count 0
dict for {net pins} $early {
    insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $pins] -buffer_name port_clock_$count \
        -net_name port_clock_$count
    incr count
}

set resized 0
dict for {net pins} $late {
    foreach iterm [[$block findNet $net] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(sg13g2_(buf|inv))_[0-9]+$} $master -> family]} {
            replace_cell [$driver getName] ${family}_$port_clock_late_drive
            incr resized
        }
    }
}
foreach name $standing {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
foreach name $standing {
    [$block findInst $name] setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/port_clocks_drc.rpt \
    -droute_end_iter $route_iterations

# The edited nets are estimated on top of the extracted wires until the next extraction.
lassign [port_clock_offsets [port_clock_arrivals] $port_registers] mean offsets
puts [format "port clocks: %d buffers before early port registers, %d leaf drivers of late ones sized up, mean arrival %.3f ns, offsets %s" \
    $count $resized $mean [port_clock_range $offsets]]
