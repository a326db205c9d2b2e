# Equivalence of the last layout netlist with the RTL, in functional mode (scan_en held at 0).
# The checker refuses paths through a link and inputs in its working folder, so it runs in the real
# build folder with the inputs one folder below.

EQUIV_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FDE_SRAMS:%=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%_slow_1p08V_125C.lib)
EQUIV_NETLIST ?= $(FDE_BUILD)/global.v
# With inferred clock gates (release 1.2) the checker takes the hints that synthesis wrote for them, and reads
# each gate as the enable that it was inferred from.
EQUIV_HINTS := $(if $(FDE_GATE_CELL),$(FDE_BUILD)/synth/hints,$(FDE_BUILD)/synth/stages)
EQUIV_GATES := $(if $(FDE_GATE_CELL),clock_gates: as_enables)

equiv: $(EQUIV_NETLIST)
	@set -e; dir=$$(realpath -m $(FDE_BUILD))/equiv; rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top fde $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-o $$dir/in/ref.v --findings $$dir/in/findings.txt $(FDE_RTL) > $$dir/ref.log 2>&1; \
	python3 scripts/strip_port.py scan_out $(EQUIV_NETLIST) $$dir/in/net.v; \
	cp -r $(EQUIV_HINTS) $$dir/in/hints; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fde'"; \
	  echo "verilog_design2_top: 'fde'"; \
	  echo "liberty_files: [$$(echo $(EQUIV_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  $(if $(EQUIV_GATES),echo "$(EQUIV_GATES)";) \
	  echo "budget_wall_s: 1200"; \
	  echo "threads: 8"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$dir/job.yaml; \
	cd $$dir && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi; \
	echo "equivalence: proved"
