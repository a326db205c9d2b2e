# Release 1.5: partial placement blockages for global placement, taken away before legalisation (flow/global.tcl).
# At the compact outline the placer spread the logic over every free row. It filled the north and south channels,
# where the SRAM buses run, to 0.48 and 0.41 of their rows against 0.15 and 0.26 in release 1.4, and let half of
# tree lane 2 into the pocket between the track table and bank 3, whose nets reach the band only through the
# centre channel and the 10 um east of bank 3. Each overflowed the global route by 250 to 1,100 tracks (run 28).
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($capture_depth * $dbu)}]
set north_top [$core yMax]
set north_bottom ""
set south_top ""
set west_edge ""
set east_edge ""
set south_row_top ""
set pockets {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # the centre channel between the columns, south of the band: up to the strips of the second row from the south
    set west_edge [expr {$west_edge eq "" ? [$box xMax] : min($west_edge, [$box xMax])}]
    set east_edge [expr {$east_edge eq "" ? [$box xMin] : max($east_edge, [$box xMin])}]
    if {[$inst getOrient] eq "MX" && [$box yMin] - [$core yMin] < ($north_top - [$core yMin]) / 2} {
        set edge [expr {[$box yMax] + $halo + $depth}]
        set south_row_top [expr {$south_row_top eq "" ? $edge : max($south_row_top, $edge)}]
    }
    # the macro rows along the north and south channels, which are at most a row deeper than set
    if {[$inst getOrient] eq "MX" && $north_top - [$box yMax] < round(($north_channel + 4) * $dbu)} {
        set edge [expr {[$box yMax] + $halo + $depth}]
        set north_bottom [expr {$north_bottom eq "" ? $edge : max($north_bottom, $edge)}]
    }
    if {[$inst getOrient] eq "R0" && [$box yMin] - [$core yMin] < round(($edge_channel + 4) * $dbu)} {
        set edge [expr {[$box yMin] - $halo - $depth}]
        set south_top [expr {$south_top eq "" ? $edge : min($south_top, $edge)}]
    }
}
# Rows between two macros of one column, south of the band, reach the band only through the centre channel: the
# track table is shorter than the banks, which leaves such a pocket between it and bank 3.
foreach low $macros {
    foreach high $macros {
        if {[$high yMin] <= [$low yMax] || [$high xMin] != [$low xMin] || [$high yMin] > $south_row_top} continue
        set bottom [expr {[$low yMax] + $halo}]
        set top [expr {[$high yMin] - $halo}]
        if {$top - $bottom > $depth} {
            lappend pockets [list [$low xMin] $bottom [$low xMax] $top]
        }
    }
}
if {$north_bottom eq "" || $south_top eq "" || $south_row_top eq ""} {
    error "channels: no macro row along the north or the south channel, or south of the band"
}
set west_edge [expr {$west_edge + $halo}]
set east_edge [expr {$east_edge - $halo}]
set channel_blockages {}
set parts {}
foreach pocket $pockets {
    lappend parts pocket {*}$pocket [dict get $channel_density pocket]
}
foreach {name left bottom right top density} [list {*}$parts \
        north [$core xMin] $north_bottom [$core xMax] $north_top [dict get $channel_density north] \
        south [$core xMin] [$core yMin] [$core xMax] $south_top [dict get $channel_density south] \
        centre $west_edge $south_top $east_edge $south_row_top [dict get $channel_density centre]] {
    if {$top <= $bottom || $right <= $left} continue
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setMaxDensity $density
    lappend channel_blockages $blockage
    puts [format "channels: %s channel blocked to %.0f%% from (%.2f, %.2f) to (%.2f, %.2f) um" $name $density \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
        [expr {double($top) / $dbu}]]
}
