# Port registers toward the mean clock arrival, on the routed database
# The gated branches set the mean arrival, so some port registers fall early or late. Each change is timed at once
# and kept only where it brings its register nearer the window without taking it past the far edge.

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Sign-off times the slow corner with the extracted capacitance times 1.12, which spreads the tree further than
# the nominal extraction, so the slow corner's parasitics are scaled the same way here.
extract_parasitics -for_timing -ext_model_file $views/rcx_patterns.rules
write_spef $reports/port_clocks.spef
set spef [open $reports/port_clocks.spef]
set text [read $spef]
close $spef
if {![regsub {\*C_UNIT\s+1(\.0*)?\s+PF} $text "*C_UNIT $port_clock_slow_capacitance PF" text]} {
    error "port clocks: no C_UNIT line of 1 PF in the extracted parasitics"
}
set spef [open $reports/port_clocks_slow.spef w]
puts -nonewline $spef $text
close $spef
unset text
read_spef -corner slow $reports/port_clocks_slow.spef
read_constraints_on_tree

proc port_clock_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc port_clock_mean {arrivals} {
    set sum 0.0
    foreach arrival [dict values $arrivals] {
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}

proc port_clock_range {arrivals mean registers} {
    set offsets [lsort -real [lmap register $registers { expr {[dict get $arrivals $register/CLK] - $mean} }]]
    return [format "%+.0f to %+.0f ps" [expr {[lindex $offsets 0] * 1000}] [expr {[lindex $offsets end] * 1000}]]
}

proc port_clock_offset {register mean} {
    return [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - $mean}]
}

# The gate above a clock net and the number of inverters from clk, which a moved pin must keep.
proc port_clock_branch {net} {
    global port_clock_branches
    if {[info exists port_clock_branches($net)]} {
        return $port_clock_branches($net)
    }
    set branch {none 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        set input ""
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                set input [$pin getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            set branch {none 0}
        } elseif {[string match sg13g2_slgcp* $master]} {
            lassign [port_clock_branch $input] gate inversions
            set branch [list [$driver getName] $inversions]
        } elseif {[string match sg13g2_inv* $master]} {
            lassign [port_clock_branch $input] gate inversions
            set branch [list $gate [expr {$inversions + 1}]]
        } else {
            set branch [port_clock_branch $input]
        }
    }
    set port_clock_branches($net) $branch
    return $branch
}

# How far an offset lies outside the window, and whether port registers all lie inside it.
proc port_clock_outside {offset} {
    global port_clock_window
    lassign $port_clock_window early late
    return [expr {max($early - $offset, $offset - $late, 0.0)}]
}

proc port_clock_inside {offset} {
    return [expr {[port_clock_outside $offset] == 0.0}]
}

# A change must bring the register nearer the window without taking it past the far edge, since the fill moves
# registers on by up to 62 ps.
proc port_clock_better {offset now} {
    global port_clock_window
    lassign $port_clock_window early late
    if {($offset < $early && $now > $late) || ($offset > $late && $now < $early)} {
        return 0
    }
    return [expr {[port_clock_outside $now] < [port_clock_outside $offset] - 0.005}]
}

proc port_clock_fits {registers mean} {
    foreach register $registers {
        if {![port_clock_inside [port_clock_offset $register $mean]]} {
            return 0
        }
    }
    return 1
}

proc port_clock_neighbours {net} {
    global port_registers
    set neighbours {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $port_registers $name]} {
            lappend neighbours $name
        }
    }
    return $neighbours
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
foreach register [dict keys $port_registers] {
    if {[[$block findInst $register] findITerm CLK] eq "NULL"} {
        dict unset port_registers $register
    }
}

set arrivals [port_clock_arrivals]
set mean [port_clock_mean $arrivals]
puts [format "port clocks: %d port registers, mean arrival %.3f ns at the slow corner, offsets %s before" \
    [dict size $port_registers] $mean [port_clock_range $arrivals $mean [dict keys $port_registers]]]

# leaves of the tree: the places of their drivers, their loads and their branch
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set place ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set place [[$iterm getInst] getLocation]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers == 0 || $place eq ""} continue
    dict set leaves [$net getName] [list $place [llength [$net getITerms]] [port_clock_branch $net]]
}

global_route -start_incremental
set touched {}
set moved 0
set buffered 0
set resized 0
set left {}
set done {}
foreach register [dict keys $port_registers] {
    set offset [port_clock_offset $register $mean]
    if {[port_clock_inside $offset]} continue
    set inst [$block findInst $register]
    set gate [lindex [port_clock_branch [[$inst findITerm CLK] getNet]] 0]
    if {$gate ne "none"} {
        set inst [$block findInst $gate]
    }
    if {[$inst getName] in $done} continue
    lappend done [$inst getName]
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set branch [port_clock_branch $net]
    lassign [$inst getLocation] x y

    # another leaf: of the nearest of the same branch with room, the one that brings the register nearest the
    # window without pushing the leaf's own port registers out
    set candidates {}
    dict for {leaf figures} $leaves {
        lassign $figures place loads leaf_branch
        if {$leaf eq [$net getName] || $leaf_branch ne $branch || $loads > $tree_fanout} continue
        set distance [expr {(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / double($dbu)}]
        if {$distance <= $port_clock_reach} {
            lappend candidates [list $distance $leaf]
        }
    }
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$port_clock_tries - 1}]] {
        set leaf [$block findNet [lindex $candidate 1]]
        set neighbours [port_clock_neighbours $leaf]
        lappend touched $net $leaf
        $pin disconnect
        $pin connect $leaf
        set now [port_clock_offset $register $mean]
        if {[port_clock_better $offset $now] && [port_clock_fits $neighbours $mean]
                && ($best eq "" || [port_clock_outside $now] < [port_clock_outside [lindex $best 0]])} {
            set best [list $now $leaf]
        }
        $pin disconnect
        $pin connect $net
    }
    if {$best ne ""} {
        set leaf [lindex $best 1]
        $pin disconnect
        $pin connect $leaf
        set figures [dict get $leaves [$leaf getName]]
        dict set leaves [$leaf getName] [lreplace $figures 1 1 [expr {[lindex $figures 1] + 1}]]
        incr moved
        set offset [lindex $best 0]
    }

    # an early register: a buffer beside the pin, on the same terms, the strongest and so the shortest first
    foreach cell $port_clock_buffers {
        if {[port_clock_inside $offset] || $offset > 0} break
        set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$inst getName]/CLK]] \
            -buffer_name port_clock_$buffered -net_name port_clock_$buffered \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        if {![catch {$buffer getName} name]} {
            set buffer $name
        }
        set now [port_clock_offset $register $mean]
        if {[port_clock_better $offset $now]} {
            incr buffered
            set offset $now
        } else {
            remove_buffers [list $buffer]
        }
    }

    # a late register: a stronger leaf driver, on the same terms
    if {![port_clock_inside $offset] && $offset > 0} {
        set net [$pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [regexp {^(sg13g2_(buf|inv))_[0-9]+$} [[$driver getMaster] getName] master family]} {
            replace_cell [$driver getName] ${family}_$port_clock_late_drive
            set now [port_clock_offset $register $mean]
            if {[port_clock_better $offset $now] && [port_clock_fits [port_clock_neighbours $net] $mean]} {
                incr resized
                set offset $now
            } else {
                replace_cell [$driver getName] $master
            }
        }
    }
    if {![port_clock_inside $offset]} {
        lappend left [format "%s %+.0f ps" $register [expr {$offset * 1000}]]
    }
}

# A leaf whose registers have all moved away drives nothing now, and goes.
set emptied 0
foreach net [lsort -unique $touched] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $net
        incr emptied
    }
}

# the new and moved pins are placed and routed
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_clock_* [$inst getName]]} {
        lappend standing $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/port_clocks_drc.rpt \
    -droute_end_iter $route_iterations

# The changed nets are estimated on top of the extracted wires until the next extraction.
set arrivals [port_clock_arrivals]
set mean [port_clock_mean $arrivals]
puts [format "port clocks: %d pins moved to another leaf, %d emptied leaves removed, %d buffers, %d leaf drivers sized up, mean arrival %.3f ns, offsets %s" \
    $moved $emptied $buffered $resized $mean [port_clock_range $arrivals $mean [dict keys $port_registers]]]
foreach register $left {
    puts "port clocks: left outside the window: $register"
}
