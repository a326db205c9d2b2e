# Setup and hold paths of one mode at one corner, one line each, for scripts/path_groups.py: the worst path
# into each endpoint, for up to TIMING_PATHS endpoints of each kind (2,000 by default), with the start pin's and
# end pin's cell and the data arrival.
source scripts/timing_setup.tcl

set count 2000
if {[info exists ::env(TIMING_PATHS)]} {
    set count $::env(TIMING_PATHS)
}
proc cell_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_property [$pin instance] ref_name]
}
set out [open $::env(TIMING_OUT) w]
puts $out "# corner $::env(TIMING_CORNER) constraints $::env(TIMING_SDC)"
foreach {kind delay} {setup max hold min} {
    puts $out [format "WORST %s %.4f" $kind [worst_slack -$delay]]
    set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach path $paths {
        set start [$path startpoint]
        set end [$path endpoint]
        puts $out [format "PATH %s %.4f %s %s %s %s %.4f" $kind [sta::time_sta_ui [$path slack]] \
            [get_full_name $start] [cell_of $start] [get_full_name $end] [cell_of $end] \
            [sta::time_sta_ui [$path data_arrival_time]]]
    }
}
puts $out "END"
close $out
