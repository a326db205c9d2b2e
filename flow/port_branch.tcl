# Late port leaves sped up at the tree stage by sizing the buffers above them
# The tree builder can hang a group of port registers one level deeper than its neighbours, behind a small level
# buffer with a long wire. The routed trim (flow/port_tree.tcl) sizes only the leaf driver and can't take back a
# level, so such a group stays late (run 32). Here each late leaf's driver and the plain buffers up to
# $port_branch_levels above it are tried at every size, on the placement's estimate, lowest level first.

proc port_branch_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc port_branch_offset {register mean} {
    set pin [get_pins $register/CLK]
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $mean}]
}

proc port_branch_late {registers mean} {
    set late -1.0
    foreach register $registers {
        set late [expr {max($late, [port_branch_offset $register $mean])}]
    }
    return $late
}

# how far port registers lie outside the window, at the worst of them
proc port_branch_outside {registers mean} {
    global port_branch_window
    lassign $port_branch_window early late
    set worst 0.0
    foreach register $registers {
        set offset [port_branch_offset $register $mean]
        set worst [expr {max($worst, $early - $offset, $offset - $late)}]
    }
    return $worst
}

proc port_branch_skew {} {
    set arrivals [lmap pin [all_registers -clock_pins] { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc port_branch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the leaf driver and the plain buffers above it, lowest first, up to a gate or the root; behind a clock gate, the
# buffers above the gate
proc port_branch_path {net levels} {
    set path {}
    set gate [port_branch_driver $net]
    if {$gate ne "" && [string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
        set net [[$gate findITerm CLK] getNet]
    }
    while {[llength $path] < $levels} {
        set driver [port_branch_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
            break
        }
        lappend path $driver
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    return $path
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
set all_ports [concat {*}[dict values $port_leaves]]

set mean [port_branch_mean]
set offsets [lmap register $all_ports { port_branch_offset $register $mean }]
set report [open $reports/port_branch.txt w]
puts $report [format "before: %d port registers on %d leaves, mean arrival %.3f ns, offsets %+.0f to %+.0f ps, skew %.3f ns" \
    [llength $all_ports] [dict size $port_leaves] $mean [expr {[tcl::mathfunc::min {*}$offsets] * 1000}] \
    [expr {[tcl::mathfunc::max {*}$offsets] * 1000}] [port_branch_skew]]

# the latest leaves first
set order {}
dict for {leaf registers} $port_leaves {
    lappend order [list [port_branch_late $registers $mean] $leaf]
}
set sized {}
foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry late leaf
    set registers [dict get $port_leaves $leaf]
    set mean [port_branch_mean]
    if {[port_branch_late $registers $mean] <= [lindex $port_branch_window 1]} continue
    set others [lmap register $all_ports { expr {$register in $registers ? [continue] : $register} }]
    foreach cell [port_branch_path [$block findNet $leaf] $port_branch_levels] {
        set mean [port_branch_mean]
        set outside [port_branch_outside $registers $mean]
        if {$outside <= 0.0} break
        set others_before [port_branch_outside $others $mean]
        set master [[$cell getMaster] getName]
        set best [list [expr {$outside - 0.002}] ""]
        foreach size {2 4 8 16} {
            if {"sg13g2_buf_$size" eq $master} continue
            replace_cell [$cell getName] sg13g2_buf_$size
            set mean [port_branch_mean]
            set now [port_branch_outside $registers $mean]
            if {$now < [lindex $best 0] && [port_branch_skew] <= $port_branch_max_skew
                    && [port_branch_outside $others $mean] <= $others_before + 0.002} {
                set best [list $now sg13g2_buf_$size]
            }
        }
        if {[lindex $best 1] eq ""} {
            replace_cell [$cell getName] $master
        } else {
            replace_cell [$cell getName] [lindex $best 1]
            dict set sized [$cell getName] 1
            puts $report "$leaf: [$cell getName] from $master to [lindex $best 1]"
        }
    }
}

# the resized buffers are placed; every other cell stays where it is
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
        lappend standing $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

set mean [port_branch_mean]
set offsets [lmap register $all_ports { port_branch_offset $register $mean }]
puts $report [format "after: %d buffers resized, mean arrival %.3f ns, offsets %+.0f to %+.0f ps, skew %.3f ns" \
    [dict size $sized] $mean [expr {[tcl::mathfunc::min {*}$offsets] * 1000}] \
    [expr {[tcl::mathfunc::max {*}$offsets] * 1000}] [port_branch_skew]]
dict for {leaf registers} $port_leaves {
    foreach register $registers {
        puts $report [format "%+6.0f ps  %s  %s" [expr {[port_branch_offset $register $mean] * 1000}] $register $leaf]
    }
}
close $report
report_clock_latency -digits 3 > $reports/latency.txt
report_clock_skew -digits 3 > $reports/skew.txt
