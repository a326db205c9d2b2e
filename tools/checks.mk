# Command lines of the simulator and the layout tool for the project's own checks in scripts/checks.mk.
# Each writes its exit status beside its log, so that the check judges a run that failed or timed out.

# simulation from X with the kit's cell models and no timing: $(1) file list, $(2) top, $(3) plusargs, $(4) log
simulate = timeout 1800 poppy sim -f $(1) --top $(2) --seed 1 -nospecify $(3) > $(4) 2>&1; echo $$? > $(4).status

# a timing session on the layout tool, with the TIMING_* settings in its environment: $(1) script, $(2) log
time_layout = timeout 3600 laypnr -threads 4 -exit $(1) > $(2) 2>&1; echo $$? > $(2).status
