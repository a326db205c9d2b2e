# Stage checks: every endpoint constrained, macros legal, port buffers, every supply pin on its net
set failures {}

# constraints
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.txt
set file [open $reports/check_setup.txt]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
    lappend failures "constraints: [lindex [split $text \n] 0] (check_setup.txt)"
}

# macros
proc inside_die {x y points} {
    set inside 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x1 y1
        lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
        if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} { return 1 }
        if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} { return 1 }
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}
set die_points [[$block getDieAreaPolygon] getPoints]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name at $x $y is off the manufacturing grid"
    }
    foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax]] {
        if {![inside_die $px $py $die_points]} {
            lappend failures "macro $name reaches out of the die at $px $py"
            break
        }
    }
    foreach point $die_points {
        lassign $point px py
        if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
            lappend failures "macro $name covers the die's corner at $px $py"
        }
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Every signal port but the clock meets a buffer of its own, and antenna diodes at most.
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set cells [lmap iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $antenna_diode} continue
        set master
    }]
    if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[lindex $cells 0] getName]]} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    lappend failures "[llength $unbuffered] ports without a buffer of their own: [lrange $unbuffered 0 4]"
}

# supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
# Before legal placement the cells are off the rails, so only the grid and the macros are judged.
set grid_stage [expr {[info exists cells_legal] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_stage} message]} {
        lappend failures "grid of $net: $message"
    }
}

set file [open $reports/checks.txt w]
puts $file "[llength $failures] failures, $open_pins supply pins off their nets"
foreach failure $failures {
    puts $file $failure
}
close $file
if {[llength $failures]} {
    error "checks failed: [join $failures {; }]"
}
puts "checks: constraints, macros, port buffers and supplies pass"
