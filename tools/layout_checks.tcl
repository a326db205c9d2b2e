# Checks by which a layout stage ends under its run record. Slack, limits and routing rules of the routed
# stages are left to sign-off, so that a near miss keeps its database for the ECO. The checks of
# constrained endpoints take the first corner, which is the same at both (STA-1556).
set allowed {STA-1556}
switch $::env(FLOW_STAGE) {
    floorplan { check_run -allow $allowed }
    pdn { check_run -allow $allowed {power_grid} }
    repaired - groute { check_run -allow $allowed {placement power_grid timed clocked limits} }
    routed - eco - final { check_run -allow $allowed {placement power_grid timed clocked routed} }
    default { check_run -allow $allowed {placement power_grid timed clocked} }
}
