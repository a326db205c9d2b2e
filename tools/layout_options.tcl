# Options of the layout tool's own for steps in flow/, by step

# The tree builder trades skew for slack unless bounded, and balances SRAM clock pins only without timing.
set step_options(clock_tree) [list -max_skew $tree_skew -max_slew $tree_slew -no_timing]

# Repair leaves nets under case analysis alone (the scan enable in the functional mode) unless told.
set step_options(repair_design) {-case_ports}

# The technology LEF's density, current and via enclosure preferences are not routing rules, and are left
# to fill and sign-off (DRT-9890). Checks that name no corner take the first (STA-1556). In the ECO the
# nets that it changes are estimated on top of the extracted wires until they are routed (STA-3192).
check_run -allow {DRT-9890 STA-1556 STA-3192}
