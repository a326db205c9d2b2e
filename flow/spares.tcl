# Spare cell islands on the rows that the macros, their halos and the notch leave, fixed before placement
set db [ord::get_db]
set site [expr {round($site_width * $dbu)}]
set margin [expr {round($spare_edge_margin * $dbu)}]

# island width
set island_width 0
foreach {kind index master} $spare_cells {
    set island_width [expr {$island_width + [[$db findMaster $master] getWidth]}]
}

# Places that an island may not overlap: the capture strips, the core's edge bands and the notch with its band
set blocked {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        set strip [expr {round($spare_strip_margin * $dbu)}]
        lappend blocked [list [expr {[$box xMin] - $strip}] [expr {[$box yMin] - $strip}] \
            [expr {[$box xMax] + $strip}] [expr {[$box yMax] + $strip}]]
    }
}
set left [expr {round($core_left * $dbu) + $margin}]
set right [expr {round($core_right * $dbu) - $margin}]
set bottom [expr {round($core_bottom * $dbu) + $margin}]
set top [expr {round($core_top * $dbu) - $margin}]
lappend blocked [list [expr {round($core_notch_left * $dbu) - $margin}] [expr {round($core_notch_bottom * $dbu) - $margin}] \
    [expr {round($core_right * $dbu)}] [expr {round($core_notch_top * $dbu) + $margin}]]

# row segments as x range, bottom, top and orientation, and every row's full extent for the reach
set segments {}
set row_extents {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_extents [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMin] < $bottom || [$box yMax] > $top} continue
    lappend segments [list [expr {max([$box xMin], $left)}] [expr {min([$box xMax], $right)}] [$box yMin] [$box yMax] \
        [$row getOrient] [lindex [$row getOrigin] 0]]
}

# The free island places of one row segment nearest to x: the x of the island's west edge, or nothing
proc island_place {segment x} {
    global blocked island_width site
    lassign $segment west east low high orient origin
    set spans [list [list $west [expr {$east - $island_width}]]]
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $low || $by0 >= $high} continue
        set cut [expr {$bx0 - $island_width}]
        set next {}
        foreach span $spans {
            lassign $span from to
            if {$to < $cut || $from > $bx1} {
                lappend next $span
                continue
            }
            if {$from < $cut} { lappend next [list $from $cut] }
            if {$to > $bx1} { lappend next [list $bx1 $to] }
        }
        set spans $next
    }
    set best ""
    foreach span $spans {
        lassign $span from to
        # on whole sites from the row's origin, inside the span
        set from [expr {$origin + (($from - $origin + $site - 1) / $site) * $site}]
        set to [expr {$origin + (($to - $origin) / $site) * $site}]
        if {$from > $to} continue
        set wanted [expr {$x - $island_width / 2}]
        set at [expr {$origin + (($wanted - $origin) / $site) * $site}]
        set at [expr {min(max($at, $from), $to)}]
        set distance [expr {abs($at + $island_width / 2 - $x)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $at $distance]
        }
    }
    return $best
}

# the nearest free place to a point, within a distance along x plus y: west x, bottom y, orientation, distance
proc nearest_place {x y reach} {
    global segments
    set best ""
    foreach segment $segments {
        lassign $segment west east low high orient
        set dy [expr {abs(($low + $high) / 2 - $y)}]
        if {$dy > $reach} continue
        set place [island_place $segment $x]
        if {$place eq ""} continue
        set distance [expr {[lindex $place 1] + $dy}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 3])} {
            set best [list [lindex $place 0] $low $orient $distance]
        }
    }
    return $best
}

proc build_island {number west low orient} {
    global block db spare_cells spare_high_pins spacing blocked island_width
    set low_net [odb::dbNet_create $block "spare_${number}_low"]
    set high_net [odb::dbNet_create $block "spare_${number}_high"]
    set clock [[$block findBTerm clk] getNet]
    set x $west
    foreach {kind index master} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${number}_${kind}_${index}"]
        $inst setOrient $orient
        $inst setLocation $x $low
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$master eq "sg13g2_tielo"} {
                $iterm connect $low_net
            } elseif {$master eq "sg13g2_tiehi"} {
                $iterm connect $high_net
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock
            } elseif {[$mterm getIoType] ne "INPUT"} {
                continue
            } elseif {[lsearch -exact [lmap {m p} $spare_high_pins { expr {$m eq $master ? $p : ""} }] $pin] >= 0} {
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
        }
        # Repair and timing steps must leave the spares as they are. The flop stays free, because the tree
        # builder stops on a fixed sink that it may not touch.
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1
    $high_net setDoNotTouch 1
    set height [[$db findMaster sg13g2_tielo] getHeight]
    lappend blocked [list [expr {$west - $spacing}] [expr {$low - $spacing}] [expr {$west + $island_width + $spacing}] \
        [expr {$low + $height + $spacing}]]
}

# every other point of the grid, centred on the core
set pitch [expr {round($spare_pitch * $dbu)}]
set spacing [expr {round($spare_spacing * $dbu)}]
set core_box [$block getCoreArea]
set columns [expr {int(ceil(double([$core_box dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core_box dy]) / $pitch))}]
set x0 [expr {[$core_box xMin] + ([$core_box dx] - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core_box yMin] + ([$core_box dy] - ($lines - 1) * $pitch) / 2}]
set islands {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column [expr {$line % 2}]} {$column < $columns} {incr column 2} {
        set x [expr {$x0 + $column * $pitch}]
        set y [expr {$y0 + $line * $pitch}]
        set place [nearest_place $x $y [expr {$pitch / 2}]]
        if {$place eq ""} continue
        lassign $place west low orient
        set number [llength $islands]
        build_island $number $west $low $orient
        lappend islands [list [expr {$west + $island_width / 2}] $low]
    }
}
set on_grid [llength $islands]

# Points every 20 um and at both ends of every other row, each to its nearest island
proc farthest_point {} {
    global row_extents islands dbu
    set step [expr {round(20.0 * $dbu)}]
    set worst ""
    set count 0
    foreach extent $row_extents {
        if {[incr count] % 2} continue
        lassign $extent west east y
        set points {}
        for {set x $west} {$x < $east} {incr x $step} {
            lappend points $x
        }
        lappend points $east
        foreach x $points {
            set nearest ""
            foreach island $islands {
                set distance [expr {abs([lindex $island 0] - $x) + abs([lindex $island 1] - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$worst eq "" || $nearest > [lindex $worst 0]} {
                set worst [list $nearest $x $y]
            }
        }
    }
    return $worst
}

# more islands where the grid leaves a row point out of reach
set reach [expr {round($spare_reach * $dbu)}]
while {1} {
    lassign [farthest_point] distance x y
    if {$distance <= $reach} break
    set place [nearest_place $x $y $reach]
    if {$place eq ""} {
        error "spares: no free place for an island within [expr {$spare_reach}] um of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
    }
    lassign $place west low orient
    build_island [llength $islands] $west $low $orient
    lappend islands [list [expr {$west + $island_width / 2}] $low]
}

set area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "spares: %d islands, %d on the grid and %d added for reach, %d cells, %.0f um2, farthest row point %.1f um" \
    [llength $islands] $on_grid [expr {[llength $islands] - $on_grid}] [expr {[llength $islands] * [llength $spare_cells] / 3}] \
    $area [expr {$distance / double($dbu)}]]
set report [open $reports/spares.txt w]
puts $report "islands [llength $islands]"
puts $report "on_grid $on_grid"
puts $report [format "grid_pitch_um %.2f" [expr {$pitch / double($dbu)}]]
puts $report [format "reach_um %.1f" $spare_reach]
puts $report [format "area_um2 %.2f" $area]
puts $report [format "farthest_row_point_um %.1f" [expr {$distance / double($dbu)}]]
close $report
