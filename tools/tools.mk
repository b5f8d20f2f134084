# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
SIMULATE ?= poppy sim --threads 1 --build-threads 2
SYNTH_THREADS = 4
PNR_THREADS = 4
export SYNTH_THREADS PNR_THREADS

# Synthesis: $(1) log file
run_synthesis = $(GATESYN) tools/synth.tcl > $(1) 2>&1

# One layout stage: $(1) script, $(2) log file. Every stage ends at a hard
# limit of wall time, so that a run that does not converge fails.
LAYOUT_WALL_LIMIT ?= 3600
run_layout = timeout -k 30 $(LAYOUT_WALL_LIMIT) $(LAYPNR) -exit $(1) > $(2) 2>&1

# A look at a saved stage with a script of one's own, in the foreground
run_look = $(LAYPNR) -exit $(1)

# Versions for the run record
tool_versions = { $(GATESYN) --version | head -1; $(LAYPNR) -version | head -1; }

# Hooks that layout stages source where the flow's commands have no equal
export REPAIR_HOOK = tools/loop_margin.tcl
REPAIR_SETTINGS = tools/repair_settings.tcl
