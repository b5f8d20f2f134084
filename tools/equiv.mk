# Equivalence of each level's last netlist with its RTL

EQCHECK ?= eqcheck
GATESYN ?= gatesyn

# Last netlist of the flow at each level, and the flow target that makes it
EQUIV_NETLIST_reduce_slice ?= final.v
EQUIV_FLOW_reduce_slice ?= route-slice
EQUIV_NETLIST_reduce_engine ?= final.v
EQUIV_FLOW_reduce_engine ?= route-engine

# Budgets of one proof
EQUIV_WALL_reduce_slice ?= 900
EQUIV_WALL_reduce_engine ?= 1800
EQUIV_MEMORY_GB ?= 24
EQUIV_THREADS ?= 4

ifndef EQUIV_LEVEL

EQUIV_MAKE = $(MAKE) --no-print-directory -f tools/equiv.mk

.PHONY: equiv equiv-slice equiv-engine

equiv: equiv-slice equiv-engine

equiv-slice: $(EQUIV_FLOW_reduce_slice)
	$(EQUIV_MAKE) EQUIV_LEVEL=reduce_slice equiv-level

equiv-engine: $(EQUIV_FLOW_reduce_engine)
	$(EQUIV_MAKE) EQUIV_LEVEL=reduce_engine equiv-level

else

include flow/platform.mk
include flow/$(EQUIV_LEVEL).mk

B = build/$(EQUIV_LEVEL)
EQUIV_NETLIST ?= $(B)/$(EQUIV_NETLIST_$(EQUIV_LEVEL))
EQUIV_STAGES ?= $(B)/stages

# Instances renamed in the candidate's copy, a line 'OLD NEW' each, so that
# a register that an ECO builds from a spare flop carries the register name
# that the search pairs by
EQUIV_RENAME_FILE ?=

# A netlist of library cells as the golden in place of the RTL's reference,
# for the second step of a proof in two: the RTL against its synthesis, then
# the synthesis against the layout's netlist. Each step gets a folder name.
EQUIV_GOLDEN_NETLIST ?=
EQUIV_NAME ?= equiv_$(EQUIV_LEVEL)

# Run in the real folder, since eqcheck refuses a path through a symbolic link
CHECKS := $(shell mkdir -p build/checks && realpath build/checks)
C = $(CHECKS)/$(EQUIV_NAME)

SOURCES := $(shell python3 scripts/design_files.py files $(SOURCES_FROM))
INCLUDES := $(shell python3 scripts/design_files.py inc $(SOURCES_FROM))
ifeq ($(strip $(SOURCES)),)
$(error no sources found from $(SOURCES_FROM))
endif

# Clocks of the level, and the scan ports that the RTL leaves to the stitch
CLOCKS_reduce_slice = clk
CLOCKS_reduce_engine = clk pclk
SCAN_OUTPUTS = scan_out

hash = python3 scripts/stage_hash.py
job = python3 tools/eqcheck_job.py

.PHONY: equiv-level FORCE
FORCE:

equiv-level: $(C)/pass

$(C)/equiv.hash: FORCE
	@mkdir -p $(C)/in
	@$(hash) $@ --files $(SOURCES) $(EQUIV_NETLIST) $(B)/synth.hash $(wildcard $(EQUIV_STAGES)/*) $(SLOW_LIBS) \
	  tools/equiv.mk tools/eqcheck_job.py scripts/design_files.py $(EQUIV_RENAME_FILE) $(EQUIV_GOLDEN_NETLIST) \
	  --values "TOP=$(TOP)" "BLACKBOXES=$(BLACKBOXES)" "INCLUDES=$(INCLUDES)" "CLOCKS=$(CLOCKS_$(EQUIV_LEVEL))" \
	    "WALL=$(EQUIV_WALL_$(EQUIV_LEVEL))" "MEMORY=$(EQUIV_MEMORY_GB)" "THREADS=$(EQUIV_THREADS)"

$(C)/pass: $(C)/equiv.hash
	@rm -f $@
ifneq ($(EQUIV_GOLDEN_NETLIST),)
	@echo "equivalence of $(EQUIV_NETLIST) with the netlist $(EQUIV_GOLDEN_NETLIST) of $(TOP)"
	$(job) netlist --input $(EQUIV_GOLDEN_NETLIST) --output $(C)/in/ref.v --top $(TOP) $(addprefix --remove-port ,$(SCAN_OUTPUTS))
	$(job) netlist --input $(EQUIV_NETLIST) --output $(C)/in/net.v --top $(TOP) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) $(addprefix --rename-file ,$(EQUIV_RENAME_FILE))
	$(job) job --output $(C)/job.yaml --top $(TOP) --golden in/ref.v --gate-golden \
	  --candidate in/net.v --lib $(SLOW_LIBS) \
	  --clock $(CLOCKS_$(EQUIV_LEVEL)) --constant scan_en=0 \
	  --threads $(EQUIV_THREADS) --budget-wall $(EQUIV_WALL_$(EQUIV_LEVEL)) --budget-memory $(EQUIV_MEMORY_GB)
else
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL of $(TOP)"
	$(job) sources --record $(B)/synth.hash $(SOURCES)

# Write the reference, macros and hardened partitions as boxes
	$(GATESYN) ref --top $(TOP) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(BLACKBOXES)) \
	  $(addprefix -I ,$(INCLUDES)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  -o $(C)/in/ref.v --findings $(C)/in/ref.findings $(SOURCES) > $(C)/ref.log 2>&1 \
	  || { tail -n 20 $(C)/ref.log; exit 1; }

# Copy the netlist without the scan outputs and with any renames, and the synthesis stages as hints
	$(job) netlist --input $(EQUIV_NETLIST) --output $(C)/in/net.v --top $(TOP) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --stages $(EQUIV_STAGES) $(addprefix --rename-file ,$(EQUIV_RENAME_FILE))

# Hold scan_en low and list every clock
	$(job) job --output $(C)/job.yaml --top $(TOP) --golden in/ref.v --boxes in/ref.v.boxes \
	  --candidate in/net.v --findings $(C)/in/ref.findings --lib $(SLOW_LIBS) \
	  --clock $(CLOCKS_$(EQUIV_LEVEL)) --constant scan_en=0 --hints in/stages \
	  --threads $(EQUIV_THREADS) --budget-wall $(EQUIV_WALL_$(EQUIV_LEVEL)) --budget-memory $(EQUIV_MEMORY_GB)
endif

	$(job) run --job $(C)/job.yaml --level $(TOP) --netlist $(EQUIV_NETLIST) -- $(EQCHECK) --config job.yaml
	@touch $@

endif
