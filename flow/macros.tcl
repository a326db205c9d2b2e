# SRAM columns: four rows from north to south, pins toward the central band or the edge channels
set tall [expr {double([[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]) / $dbu}]

# The node store's macros in row 0 may be taller than the others.
set node_master [[[$block findInst u_node_store.u_macro0.u_macro] getMaster] getName]
set node_tall [expr {double([[[ord::get_db] findMaster $node_master] getHeight]) / $dbu}]

# columns on the site grid, rows on the row grid
set west_x [expr {$core_left + [snap_up [expr {$link_channel + $macro_halo}] $site_width]}]
set east_x [expr {$core_left + [snap_up [expr {$west_x - $core_left + $column + $centre_channel}] $site_width]}]
set row3_y [expr {$core_bottom + [snap_up $edge_channel $row_height]}]
set row2_y [expr {$core_bottom + [snap_up [expr {$row3_y - $core_bottom + $tall + 2 * $macro_halo}] $row_height]}]
set row0_y [expr {$core_bottom + [snap_down [expr {$core_top - $north_channel - $node_tall - $core_bottom}] $row_height]}]
set row1_y [expr {$core_bottom + [snap_down [expr {$row0_y - 2 * $macro_halo - $tall - $core_bottom}] $row_height]}]
puts [format "floorplan %-16s %12.3f" central_band_um [expr {$row1_y - $row2_y - $tall}]]

# instance path, master, place and orientation
set plan [list \
    u_node_store.u_macro0.u_macro $node_master $west_x $row0_y MX \
    u_node_store.u_macro1.u_macro $node_master $east_x $row0_y MX \
    u_tile_store.u_bank0.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist $west_x $row1_y R0 \
    u_tile_store.u_bank1.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist $east_x $row1_y R0 \
    u_tile_store.u_bank2.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist $west_x $row2_y MX \
    u_tile_store.u_bank3.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist $east_x $row2_y MX \
    u_leaf_store.u_macro.u_macro  RM_IHPSG13_1P_512x64_c2_bm_bist $west_x $row3_y R0 \
    u_track_table.u_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  $east_x $row3_y R0]

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set at [lsearch -exact $plan [$inst getName]]
    if {$at < 0 || [lindex $plan $at+1] ne [[$inst getMaster] getName]} {
        error "macro [$inst getName] of [[$inst getMaster] getName] has no place in the floorplan"
    }
    lassign [lrange $plan $at+2 $at+4] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr placed
}
if {$placed != [llength $plan] / 5} {
    error "placed $placed macros of [expr {[llength $plan] / 5}]"
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each wrapper's registers (read capture and BIST compare) stay in a strip along its macro's pin edge,
# because the read leaves little of the period for wire. Their gates follow by wire length.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set wrapper [regsub {[.]u_macro$} [$inst getName] {}]
    set box [$inst getBBox]
    set depth [expr {round($capture_depth * $dbu)}]
    set gap [expr {round($macro_halo * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set bottom [expr {[$box yMax] + $gap}]
        set top [expr {$bottom + $depth}]
    } else {
        set top [expr {[$box yMin] - $gap}]
        set bottom [expr {$top - $depth}]
    }
    set region [odb::dbRegion_create $block $wrapper]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
    set group [odb::dbGroup_create $region $wrapper]
    set members 0
    foreach cell [$block getInsts] {
        if {[string first "$wrapper." [$cell getName]] == 0 && [$cell findITerm SCD] ne "NULL"} {
            $group addInst $cell
            incr members
        }
    }
    puts "floorplan: $members registers of $wrapper along its pins"
}
