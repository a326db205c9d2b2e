# The ten worst setup endpoints of a mode at one corner, one line each, then the worst path in full
source scripts/timing_setup.tcl

set out [open $::env(TIMING_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
    puts $out [format "%8.3f  %s -> %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $out
report_checks -path_delay max -format full_clock_expanded -digits 3 >> $::env(TIMING_OUT)
