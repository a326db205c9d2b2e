# Release 1.5: partial placement blockages over the free rows of the north and south channels, outside the
# capture strips. At the compact outline the placer spread the logic evenly over every free row at its target
# density, and filled these channels to 0.48 (north) and 0.41 (south) of their rows, against 0.15 and 0.26 in
# release 1.4. The SRAM buses run along them to the centre channel, and the global route overflowed there by
# about 900 tracks (run 27). The blockages hold the global placer to channel_density there, as in release 1.4,
# and flow/global.tcl takes them away before the cells are legalised. With those two, the overflow moved to the
# centre channel between the south banks (600 tracks on Metal2 and Metal4), which the placer had filled to 0.61
# against 0.35 in release 1.4, where the south macros' nets climb to the band: a third blockage holds it to
# centre_channel_density.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($capture_depth * $dbu)}]
set north_top [$core yMax]
set north_bottom ""
set south_top ""
set west_edge ""
set east_edge ""
set south_row_top ""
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
if {$north_bottom eq "" || $south_top eq "" || $south_row_top eq ""} {
    error "channels: no macro row along the north or the south channel, or south of the band"
}
set west_edge [expr {$west_edge + $halo}]
set east_edge [expr {$east_edge - $halo}]
set channel_blockages {}
foreach {name left bottom right top density} [list \
        north [$core xMin] $north_bottom [$core xMax] $north_top $channel_density \
        south [$core xMin] [$core yMin] [$core xMax] $south_top $channel_density \
        centre $west_edge $south_top $east_edge $south_row_top $centre_channel_density] {
    if {$top <= $bottom || $right <= $left} continue
    set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
    $blockage setMaxDensity $density
    lappend channel_blockages $blockage
    puts [format "channels: %s channel blocked to %.0f%% from (%.2f, %.2f) to (%.2f, %.2f) um" $name $density \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
        [expr {double($top) / $dbu}]]
}
