# Slack at each corner, the worst paths and the limits
report_worst_slack -max -digits 3 > $reports/worst_slack.txt
report_tns -max -digits 3 >> $reports/worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/worst_slack.txt
report_tns -min -digits 3 >> $reports/worst_slack.txt
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3 > $reports/hold_$corner.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 -scenes $corner \
        > $reports/hold_paths_$corner.txt
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 -scenes slow > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_clock_skew -digits 3 > $reports/skew.txt
report_design_area > $reports/area.txt

# the read that binds a release's clock, where its settings name one
if {[info exists watch_node_store_read]} {
    source flow/node_store_read.tcl
}
