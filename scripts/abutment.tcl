# Worst setup and hold of two abutted copies, flat, and the worst paths that cross the seam in each direction
source scripts/timing_setup.tcl

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner"
puts $out "slack setup [format %.4f [worst_slack -max]]"
puts $out "slack hold [format %.4f [worst_slack -min]]"

# The north copy's south pins carry every path across the seam, outputs southward and inputs northward.
foreach {direction pin_direction} {south output north input} {
    set seam [get_pins -of_objects [get_cells u_north] -filter "direction == $pin_direction"]
    set crossing {}
    foreach pin $seam {
        if {[regexp {/(dl_out_|ul_in_|rst_n_out|scan_out)} [get_full_name $pin]]} {
            lappend crossing $pin
        }
    }
    if {![llength $crossing]} continue
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $crossing -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts $out "seam $check $direction [format %.4f [get_property $path slack]] $from $to"
    }
}
puts $out "end"
close $out
