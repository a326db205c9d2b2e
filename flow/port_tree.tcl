# Port registers near the mean clock arrival by the structure of the tree: each leaf that clocks port registers is
# moved as a whole, on the routed database, ahead of the trim of single pins (port_clocks)
# The tree builder balances its leaves only within its skew bound, and the gated branches, which hold most of the
# registers, set the mean arrival. The link registers sit by the west pins, at the ends of long trunks, and come
# out early. An early leaf gets a delay stage in front of its driver, and a late one a larger driver. The leaf's
# other registers move with it.
#
# The leaves are judged on the extracted routed tree. On the placement's estimate, which prices the long clock
# trunks at up to four times their routed delay, or on the first global route, the same leaves came out up to
# 130 ps away from where the routed layout put them (run 18).

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Sign-off times the slow corner with the extracted capacitance times 1.12. The fill, which comes after, adds
# capacitance that moves the port registers by -25 to +77 ps against the mean at the slow corner, so the registers
# are judged with a further scale for part of it, and the layouts with and without fill lie on either side.
extract_parasitics -for_timing -ext_model_file $views/rcx_patterns.rules
write_spef $reports/port_tree.spef
set spef [open $reports/port_tree.spef]
set text [read $spef]
close $spef
if {![regsub {\*C_UNIT\s+1(\.0*)?\s+PF} $text "*C_UNIT $port_tree_slow_capacitance PF" text]} {
    error "port tree: no C_UNIT line of 1 PF in the extracted parasitics"
}
set spef [open $reports/port_tree_slow.spef w]
puts -nonewline $spef $text
close $spef
unset text
read_spef -corner slow $reports/port_tree_slow.spef
read_constraints_on_tree
global_route -start_incremental

proc port_tree_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc port_tree_offset {register} {
    global mean
    return [expr {[get_property [get_pins $register/CLK] arrival_max_rise] - $mean}]
}

# how far the leaf's port registers lie outside the window, at the worst of them
proc port_tree_outside {registers} {
    global port_tree_window
    lassign $port_tree_window early late
    set worst 0.0
    foreach register $registers {
        set offset [port_tree_offset $register]
        set worst [expr {max($worst, $early - $offset, $offset - $late)}]
    }
    return $worst
}

proc port_tree_middle {registers} {
    set offsets [lmap register $registers { port_tree_offset $register }]
    return [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0}]
}

proc port_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the clock input of a tree cell: a buffer's or inverter's A, a gate's CLK
proc port_tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# A delay stage adds 100 ps or more at the slow corner, so on a leaf early by less it can overshoot the window and
# leave the leaf late, where the fill moves it further. Where port_tree_overshoot is 0, a stage must leave every
# register of the leaf at or before the window's late edge, and a leaf that no stage suits gets a smaller driver.
proc port_tree_short {registers} {
    global port_tree_window port_tree_overshoot
    if {![info exists port_tree_overshoot] || $port_tree_overshoot} {
        return 1
    }
    set late [lindex $port_tree_window 1]
    foreach register $registers {
        if {[port_tree_offset $register] > $late} {
            return 0
        }
    }
    return 1
}

# The skew over all sinks may grow by this step, but stays well inside the limit.
proc port_tree_skew {} {
    set arrivals [lmap pin [all_registers -clock_pins] { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# the other port registers, which a larger cell higher in the tree moves too
proc port_tree_others {registers} {
    global port_leaves
    set others {}
    foreach register [concat {*}[dict values $port_leaves]] {
        if {$register ni $registers} {
            lappend others $register
        }
    }
    return $others
}

# The size of a tree buffer or inverter that lands the leaf's port registers nearest the window, as
# {outside size}, or {} where no size does better than the leaf does now. The cell keeps its size.
proc port_tree_sizes {inst registers} {
    global port_tree_max_skew
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master all family size]} {
        return {}
    }
    set best [list [expr {[port_tree_outside $registers] - 0.002}] ""]
    set others [port_tree_others $registers]
    set others_before [port_tree_outside $others]
    foreach other {1 2 4 8 16} {
        if {$other == $size} continue
        replace_cell [$inst getName] ${family}_$other
        set now [port_tree_outside $registers]
        if {$now < [lindex $best 0] && [port_tree_skew] <= $port_tree_max_skew
                && [port_tree_outside $others] <= $others_before + 0.002} {
            set best [list $now ${family}_$other]
        }
    }
    replace_cell [$inst getName] $master
    if {[lindex $best 1] eq ""} {
        return {}
    }
    return $best
}

# port registers, as the clock tree check finds them, grouped by the net on their clock pin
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
set port_leaves {}
foreach register [dict keys $port_registers] {
    set clock [[$block findInst $register] findITerm CLK]
    if {$clock eq "NULL"} continue
    dict lappend port_leaves [[$clock getNet] getName] $register
}

set mean [port_tree_mean]
set before [lmap register [concat {*}[dict values $port_leaves]] { port_tree_offset $register }]
puts [format "port tree: %d port registers on %d leaves, mean arrival %.3f ns at the slow corner, offsets %+.0f to %+.0f ps, skew %.3f ns" \
    [llength $before] [dict size $port_leaves] $mean [expr {[tcl::mathfunc::min {*}$before] * 1000}] \
    [expr {[tcl::mathfunc::max {*}$before] * 1000}] [port_tree_skew]]

# the worst leaves first
set order {}
dict for {leaf registers} $port_leaves {
    lappend order [list [port_tree_outside $registers] $leaf]
}
set delayed 0
set sized 0
set raised 0
set changes {}
set resized {}
foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry outside leaf
    if {$outside <= 0.0} continue
    set registers [dict get $port_leaves $leaf]
    set net [$block findNet $leaf]
    for {set stage 0} {$stage < $port_tree_stages} {incr stage} {
        set mean [port_tree_mean]
        set outside [port_tree_outside $registers]
        if {$outside <= 0.0} break
        set driver [port_tree_driver $net]
        if {$driver eq ""} break
        set input [port_tree_input $driver]
        if {$input eq ""} break
        lassign [$driver getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set best [list $outside none]
        if {[port_tree_middle $registers] < 0} {
            # early: a delay stage in front of the driver, with the driver at any size, of the pair that lands the
            # leaf nearest the window
            set master [[$driver getMaster] getName]
            set sizes [list $master]
            if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master all family size]} {
                set sizes [lmap bigger {1 2 4 8 16} { expr {"${family}_$bigger"} }]
            }
            foreach cell $port_tree_delay_cells {
                set name port_tree_$delayed
                set buffer [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$driver getName]/[[$input getMTerm] getName]]] \
                    -buffer_name $name -net_name $name -location $location]
                if {![catch {$buffer getName} inserted]} {
                    set buffer $inserted
                }
                foreach size $sizes {
                    if {$size ne [[$driver getMaster] getName]} {
                        replace_cell [$driver getName] $size
                    }
                    set now [port_tree_outside $registers]
                    if {$now < [lindex $best 0] - 0.002 && [port_tree_skew] <= $port_tree_max_skew
                            && [port_tree_short $registers]} {
                        set best [list $now delay $cell $size]
                    }
                }
                if {$master ne [[$driver getMaster] getName]} {
                    replace_cell [$driver getName] $master
                }
                remove_buffers [list $buffer]
            }
            if {[lindex $best 1] eq "delay"} {
                set name port_tree_$delayed
                insert_buffer -buffer_cell [lindex $best 2] -load_pins [list [get_pins [$driver getName]/[[$input getMTerm] getName]]] \
                    -buffer_name $name -net_name $name -location $location
                lappend changes "$leaf: [lindex $best 2] in front of [$driver getName]"
                incr delayed
                if {[lindex $best 3] ne $master} {
                    replace_cell [$driver getName] [lindex $best 3]
                    dict set resized [$driver getName] 1
                    lappend changes "$leaf: [$driver getName] to [lindex $best 3]"
                    incr sized
                }
                continue
            }
        }
        # late, or early beyond what a delay stage mends: the leaf's driver at another size, or, where a clock gate
        # drives the leaf, the buffer in front of the gate
        set sized_cell $driver
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            set sized_cell [port_tree_driver [$input getNet]]
        }
        if {$sized_cell ne ""} {
            set choice [port_tree_sizes $sized_cell $registers]
            if {$choice ne ""} {
                lappend changes "$leaf: [$sized_cell getName] from [[$sized_cell getMaster] getName] to [lindex $choice 1]"
                replace_cell [$sized_cell getName] [lindex $choice 1]
                dict set resized [$sized_cell getName] 1
                incr sized
                continue
            }
        }
        # a late gate whose buffer is at its largest: the gate's clock one level up the tree, onto the input of
        # that buffer, where the net there has room. The new stretch of wire is taken without its resistance
        # until the trim's extraction, which judges the register again.
        if {$sized_cell ne $driver && [port_tree_middle $registers] > 0} {
            set parent [$input getNet]
            set above [port_tree_driver $parent]
            if {$above ne "" && [regexp {^sg13g2_buf_} [[$above getMaster] getName]]} {
                set higher [[port_tree_input $above] getNet]
                if {[llength [$higher getITerms]] <= $tree_fanout} {
                    set before_outside [port_tree_outside $registers]
                    set others [port_tree_others $registers]
                    set others_before [port_tree_outside $others]
                    $input disconnect
                    $input connect $higher
                    if {[port_tree_outside $registers] < $before_outside - 0.002 && [port_tree_skew] <= $port_tree_max_skew
                            && [port_tree_outside $others] <= $others_before + 0.002} {
                        lappend changes "$leaf: [$driver getName] onto [$higher getName]"
                        incr raised
                        continue
                    }
                    $input disconnect
                    $input connect $parent
                }
            }
        }
        break
    }
}

# A port register that a gate still clocks late moves to a twin gate nearby: one on the same enable and test enable
# nets, whose output net has room, and which lands the register nearest the window. The register is gated as
# before. Only late registers move, since the new stretch of wire is taken without its resistance until the trim's
# extraction and so lands a moved register later than judged: an early register moved so came out 80 ps late with
# the fill (run 18).
proc port_tree_gate_nets {gate} {
    return [list [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet]]
}
set twins 0
foreach register [concat {*}[dict values $port_leaves]] {
    set mean [port_tree_mean]
    set outside [port_tree_outside [list $register]]
    if {$outside <= 0.0 || [port_tree_offset $register] < 0} continue
    set inst [$block findInst $register]
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set gate [port_tree_driver $net]
    if {$gate eq "" || ![string match sg13g2_slgcp* [[$gate getMaster] getName]]} continue
    set enables [port_tree_gate_nets $gate]
    lassign [$inst getLocation] x y
    set best [list [expr {$outside - 0.002}] ""]
    foreach other [$block getInsts] {
        if {$other eq $gate || ![string match sg13g2_slgcp* [[$other getMaster] getName]]} continue
        if {[port_tree_gate_nets $other] ne $enables} continue
        lassign [$other getLocation] ox oy
        if {(abs($ox - $x) + abs($oy - $y)) / double($dbu) > $port_clock_reach} continue
        set target [[$other findITerm GCLK] getNet]
        if {[llength [$target getITerms]] > $tree_fanout} continue
        set neighbours [lmap iterm [$target getITerms] { [$iterm getInst] getName }]
        set neighbours [lmap name $neighbours { expr {[dict exists $port_registers $name] ? $name : [continue]} }]
        set neighbours_before [port_tree_outside $neighbours]
        $pin disconnect
        $pin connect $target
        set now [port_tree_outside [list $register]]
        if {$now < [lindex $best 0] && [port_tree_outside $neighbours] <= max($neighbours_before, 0.0) + 0.002} {
            set best [list $now $target [$other getName]]
        }
        $pin disconnect
        $pin connect $net
    }
    if {[lindex $best 1] ne ""} {
        $pin disconnect
        $pin connect [lindex $best 1]
        lappend changes "$register: from [$gate getName] to its twin [lindex $best 2]"
        incr twins
    }
}

# the new delay stages and the resized drivers are placed; every other cell stays where it is
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match port_tree_* [$inst getName]]
            && ![dict exists $resized [$inst getName]]} {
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
    -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc $reports/port_tree_drc.rpt \
    -droute_end_iter $route_iterations

set mean [port_tree_mean]
set after [lmap register [concat {*}[dict values $port_leaves]] { port_tree_offset $register }]
set report [open $reports/port_tree.txt w]
foreach change $changes {
    puts $report $change
}
dict for {leaf registers} $port_leaves {
    foreach register $registers {
        puts $report [format "%+6.0f ps  %s  %s" [expr {[port_tree_offset $register] * 1000}] $register $leaf]
    }
}
close $report
puts [format "port tree: %d delay stages, %d drivers resized, %d gates raised, %d registers on twin gates, mean arrival %.3f ns, offsets %+.0f to %+.0f ps, skew %.3f ns" \
    $delayed $sized $raised $twins $mean [expr {[tcl::mathfunc::min {*}$after] * 1000}] \
    [expr {[tcl::mathfunc::max {*}$after] * 1000}] [port_tree_skew]]
