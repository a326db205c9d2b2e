# Checks by which a layout stage ends under its run record. Setup, hold and limits wait for the clock tree.
switch $::env(FLOW_STAGE) {
    floorplan { check_run }
    pdn { check_run {power_grid} }
    default { check_run {placement power_grid timed clocked} }
}
