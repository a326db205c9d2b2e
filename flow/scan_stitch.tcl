# Eight chains from scan_in[i] to scan_out[i], stitched by location
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    # spare flops stay out of the chains
    if {[string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set count [llength $flops]
if {$count < $scan_chains} {
    error "scan: $count scan flops for $scan_chains chains"
}

proc net_of {iterm block} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# With scan_ungated_ends set, each chain starts and ends on a register that no gate clocks.
set clock_net [[$block findBTerm clk] getNet]
proc gated {inst} {
    expr {[info exists ::scan_ungated_ends] && [[$inst findITerm CLK] getNet] ne $::clock_net}
}

# Each chain ends on a register that the RTL resets, the nearest free one to its scan_out pin, so that
# scan_out is known once reset has run. SRAM capture registers and node file words hold no reset.
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set best ""
    foreach flop $flops {
        lassign $flop x y inst
        set name [$inst getName]
        if {$inst in $ends || [gated $inst]} continue
        if {![llength [lmap pattern $scan_end_registers { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "scan: no register with a reset left to end chain $chain"
    }
    lappend ends [lindex $best 1]
}
set flops [lmap flop $flops { if {[lindex $flop 2] in $ends} continue else { set flop } }]
set count [llength $flops]

# Chains take equal shares of the other flops from west to east, and each runs from the north edge to
# the south edge in bands, turning at the end of each band.
set band [expr {round($scan_band * $dbu)}]
set top [[$block getDieArea] yMax]
set by_x [lsort -integer -index 0 $flops]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set order {}
    foreach flop [lrange $by_x $first $last] {
        lassign $flop x y inst
        set row [expr {($top - $y) / $band}]
        lappend order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]
    if {[info exists scan_ungated_ends]} {
        set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set head ""
        foreach entry $order {
            set inst [lindex $entry 2]
            if {[gated $inst]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$head eq "" || $distance < [lindex $head 0]} {
                set head [list $distance $entry]
            }
        }
        if {$head eq ""} {
            error "scan: no ungated register to start chain $chain"
        }
        set at [lsearch -exact $order [lindex $head 1]]
        set order [linsert [lreplace $order $at $at] 0 [lindex $head 1]]
    }
    lappend order [list end 0 [lindex $ends $chain]]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach entry $order {
        set inst [lindex $entry 2]
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] $block]
    }

    # The scan output was tied low until now.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    } elseif {$old ne "NULL" && [$old getName] eq [$port getName]} {
        # The tie net still serves other pins, and must not keep the port's name.
        $old rename "scan_out_tie_$chain"
    }

    puts $report "chain $chain [llength $order] flops"
    foreach entry $order {
        puts $report "  [[lindex $entry 2] getName]"
    }
    puts "scan: chain $chain of [llength $order] flops"
}
close $report
