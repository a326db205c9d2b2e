# Die and core of the fixed outline, and the utilization of the netlist in it
set row_height 3.78
set site_width 0.48

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# measured areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set column [expr {double([[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]) / $dbu}]

# The outline is fixed. The core keeps its margins inside it and ends on whole rows and sites.
set core_width [snap_down [expr {$die_width - 2 * $core_margin_x}] $site_width]
set core_height [snap_down [expr {$die_height - 2 * $core_margin_y}] $row_height]
set columns [expr {$link_channel + $macro_halo + 2 * $column + $centre_channel + $macro_halo}]
if {$columns > $core_width + 1e-6} {
    error "floorplan: the macro columns and channels need $columns um, the core is $core_width um wide"
}

# notch in the middle of the east edge
set notch_left [expr {$die_width - $notch_depth}]
set notch_bottom [expr {$die_height / 2 - $notch_height / 2}]
set notch_top [expr {$die_height / 2 + $notch_height / 2}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]

# The core's notch keeps the margin from the die's notch and ends on whole rows and sites.
set core_notch_left [expr {$core_left + [snap_down [expr {$notch_left - $core_margin_x - $core_left}] $site_width]}]
set core_notch_bottom [expr {$core_bottom + [snap_down [expr {$notch_bottom - $core_margin_y - $core_bottom}] $row_height]}]
set core_notch_top [expr {$core_bottom + [snap_up [expr {$notch_top + $core_margin_y - $core_bottom}] $row_height]}]

set die [list 0 0 $die_width 0 $die_width $notch_bottom $notch_left $notch_bottom $notch_left $notch_top \
    $die_width $notch_top $die_width $die_height 0 $die_height]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_bottom \
    $core_notch_left $core_notch_bottom $core_notch_left $core_notch_top $core_right $core_notch_top \
    $core_right $core_top $core_left $core_top]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

set core_area [expr {$core_width * $core_height - ($core_right - $core_notch_left) * ($core_notch_top - $core_notch_bottom)}]
set fp [open $reports/floorplan.txt w]
foreach {name value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area column_um $column \
        core_width_um $core_width core_height_um $core_height die_width_um $die_width die_height_um $die_height \
        notch_left_um $notch_left notch_bottom_um $notch_bottom notch_top_um $notch_top \
        core_notch_width_um [expr {$core_right - $core_notch_left}] \
        core_notch_height_um [expr {$core_notch_top - $core_notch_bottom}] \
        core_area_um2 $core_area utilization [expr {($cell_area + $macro_area) / $core_area}]] {
    puts [format "floorplan %-16s %12.3f" $name $value]
    puts $fp [format "%s %.3f" $name $value]
}
close $fp

# Synthesis buffers by fan-out alone, so placement and repair buffer again by place.
remove_buffers

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# nothing in the notch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    create_obstruction -region [list $notch_left $notch_bottom $die_width $notch_top] -layer $layer
}
