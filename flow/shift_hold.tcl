# Hold in scan shift, repaired after the functional mode's (release 1.5). The functional constraints hold the scan
# enable low, so hold repair there never sees a path into a scan enable pin. With the case analysis taken off,
# the same constraints time every path of the shift mode too (its clock and budgets differ only in setup), and
# repair then also mends the scan enable's own paths and the scan data paths. $hold_margin_now is the margin of
# the stage that sources this file.
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $hold_margin_now
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -min -digits 3
