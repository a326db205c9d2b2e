# Eight chains from scan_in[i] to scan_out[i], stitched by location
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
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

# Chains take equal shares of the flops from west to east, and each runs from the north edge to the
# south edge in bands, turning at the end of each band.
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
