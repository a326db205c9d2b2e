# Command lines of the four tools for flow/flow.mk, whose steps tools/README.rst lists by tool

# synthesis: $(1) result folder, $(2) constraints, $(3) RTL files. FDE_SYNTH_SCRIPT is the release's own script,
# and FDE_SYNTH_SETTINGS the settings that it reads from the environment.
FDE_SYNTH_SCRIPT ?= tools/synth.tcl
synthesize = $(FDE_SYNTH_SETTINGS) gatesyn --run-record $(1)/run.json $(FDE_SYNTH_SCRIPT) $(1) $(2) $(3) > $(1)/log.txt 2>&1

# One layout stage, flow/run.tcl with the FLOW_* variables before it: $(1) log and record, without suffix.
# The record fails the run on a constraint that names nothing, and on the checks in tools/layout_checks.tcl.
# tools/layout_options.tcl gives some steps the tool's own options.
layout = FLOW_HOOK=tools/layout_checks.tcl FLOW_OPTIONS=tools/layout_options.tcl laypnr -threads 8 --run-record $(1).run.json --no-guess \
	-exit flow/run.tcl > $(1).log 2>&1
