# Worst setup and hold of the block under one mode's hand-off constraints
source scripts/timing_setup.tcl

set out [open $::env(TIMING_OUT) w]
puts $out "corner $corner"
foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts $out "slack $check [format %.4f [get_property $path slack]] $from $to"
}
puts $out "end"
close $out
