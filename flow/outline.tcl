# Release 1.5: the die height from the utilization rule of the derivative (specification, Release 1.5). The die
# keeps its width, and the core gets the fewest whole rows at which the synthesized cells and the macros fill at
# most outline_utilization of the notched core, plus outline_extra_rows. The notch stays in the middle of the
# east edge, so its rows in the core follow the die's middle, as flow/floorplan.tcl cuts them.
# the row and site of the kit's core site, as flow/floorplan.tcl lays them
foreach lib [[ord::get_db] getLibs] {
    set core_site [$lib findSite CoreSite]
    if {$core_site ne "NULL"} break
}
set row_height [expr {double([$core_site getHeight]) / $dbu}]
set site_width [expr {double([$core_site getWidth]) / $dbu}]
set outline_cells 0.0
set outline_macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set outline_macros [expr {$outline_macros + $area}]
    } else {
        set outline_cells [expr {$outline_cells + $area}]
    }
}

proc outline_core_area {rows} {
    global die_width core_margin_x core_margin_y row_height site_width notch_depth notch_height
    set height [expr {$rows * $row_height + 2 * $core_margin_y}]
    set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width + 1e-9) * $site_width}]
    set core_bottom $core_margin_y
    set core_right [expr {$die_width - $core_margin_x}]
    set notch_left [expr {$die_width - $notch_depth}]
    set notch_bottom [expr {$height / 2 - $notch_height / 2}]
    set notch_top [expr {$height / 2 + $notch_height / 2}]
    set notch_core_left [expr {$core_margin_x + floor(($notch_left - 2 * $core_margin_x) / $site_width + 1e-9) * $site_width}]
    set notch_core_bottom [expr {$core_bottom + floor(($notch_bottom - $core_margin_y - $core_bottom) / $row_height + 1e-9) * $row_height}]
    set notch_core_top [expr {$core_bottom + ceil(($notch_top + $core_margin_y - $core_bottom) / $row_height - 1e-9) * $row_height}]
    set notch_rows [expr {round(($notch_core_top - $notch_core_bottom) / $row_height)}]
    return [list [expr {$core_width * $rows * $row_height - ($core_right - $notch_core_left) * ($notch_core_top - $notch_core_bottom)}] \
        $height $notch_rows]
}

set outline_needed [expr {($outline_cells + $outline_macros) / $outline_utilization}]
# from a core just taller than the notch
set outline_rows [expr {int(ceil($notch_height / $row_height)) + 2}]
while {[lindex [outline_core_area $outline_rows] 0] < $outline_needed} {
    incr outline_rows
}
set outline_rule_rows $outline_rows
incr outline_rows $outline_extra_rows
lassign [outline_core_area $outline_rows] outline_core outline_height outline_notch_rows
set die_height [format %.2f $outline_height]

set fp [open $reports/outline.txt w]
foreach {name value} [list outline_cell_area_um2 $outline_cells outline_macro_area_um2 $outline_macros \
        outline_utilization $outline_utilization outline_needed_core_um2 $outline_needed \
        outline_rule_rows $outline_rule_rows outline_extra_rows $outline_extra_rows outline_rows $outline_rows \
        outline_notch_rows $outline_notch_rows outline_core_area_um2 $outline_core \
        outline_start_utilization [expr {($outline_cells + $outline_macros) / $outline_core}] \
        outline_die_height_um $die_height outline_die_area_um2 [expr {$die_width * $die_height}]] {
    puts [format "floorplan %-26s %14.3f" $name $value]
    puts $fp [format "%s %.3f" $name $value]
}
close $fp
