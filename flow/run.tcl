# One stage of the layout: the steps in FLOW_STEPS, from FLOW_INPUT to FLOW_OUTPUT, then the steps in
# FLOW_AFTER on what was written
# the settings of the release, in order, each later file over the earlier ones
foreach settings $::env(FLOW_SETTINGS) {
    source $settings
}
source flow/setup.tcl

set reports $::env(FLOW_REPORTS)
file mkdir $reports

foreach step $::env(FLOW_STEPS) {
    source flow/$step.tcl
}

# the layout tool's own checks, where its make include names them
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

if {$::env(FLOW_OUTPUT) ne ""} {
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
    write_verilog $::env(FLOW_OUTPUT).v
}

if {[info exists ::env(FLOW_AFTER)]} {
    foreach step $::env(FLOW_AFTER) {
        source flow/$step.tcl
    }
}
