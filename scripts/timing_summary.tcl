# Worst slacks and electrical misses of one mode at one corner, as FIGURE lines, then the five worst paths
# of each kind
source scripts/timing_setup.tcl

set out [open $::env(TIMING_OUT) w]
foreach {kind delay} {setup max hold min} {
    puts $out [format "FIGURE %s_slack_ns %.4f" $kind [worst_slack -$delay]]
    puts $out [format "FIGURE %s_tns_ns %.4f" $kind [total_negative_slack -$delay]]
}
# the paths that fill is most likely to slow: SRAM reads and the link ports
set groups [list input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]]
set reads [get_pins -quiet -hierarchical */A_DOUT*]
if {[llength $reads] > 0} {
    lappend groups sram_read [list -from $reads]
}
# the node store's read by name, which binds release 1.6's clock
set node_store [get_cells -quiet u_node_store.u_macro*.u_macro]
if {[llength $node_store] > 0} {
    lappend groups node_store_read [list -from $node_store]
}
foreach {group selection} $groups {
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
        if {[llength $paths] > 0} {
            puts $out [format "FIGURE %s_%s_slack_ns %.4f" $group $kind [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
    }
}
# The reports print rather than return, so each goes through a file beside the summary.
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    set report $::env(TIMING_OUT).$kind
    report_check_types $option -violators > $report
    set handle [open $report]
    set count [llength [regexp -all -inline -line {VIOLATED} [read $handle]]]
    close $handle
    puts $out "FIGURE ${kind}_violations $count"
}
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
        puts $out [format "PATH %s %8.4f  %s -> %s" $delay [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
close $out
