# Scan shift simulation of each level's stitched netlist

POPPY ?= poppy

# Stitched netlist of the flow at each level, and the flow target that makes it
SCAN_NETLIST_reduce_slice ?= build/reduce_slice/final.v
SCAN_FLOW_reduce_slice ?= route-slice
SCAN_NETLIST_reduce_engine ?= build/reduce_engine/final.v
SCAN_FLOW_reduce_engine ?= route-engine

ifndef SCAN_LEVEL

SCAN_MAKE = $(MAKE) --no-print-directory -f tools/scan.mk

.PHONY: scan scan-slice scan-engine

scan: scan-slice scan-engine

scan-slice: $(SCAN_FLOW_reduce_slice)
	$(SCAN_MAKE) SCAN_LEVEL=reduce_slice scan-level

scan-engine: $(SCAN_FLOW_reduce_engine) scan-slice
	$(SCAN_MAKE) SCAN_LEVEL=reduce_engine scan-level

else

include flow/platform.mk
include flow/$(SCAN_LEVEL).mk

SCAN_NETLIST ?= $(SCAN_NETLIST_$(SCAN_LEVEL))
SCAN_SIM_NETLIST ?= $(SCAN_NETLIST)
SCAN_DIR ?= build/checks/scan_$(SCAN_LEVEL)
S = $(SCAN_DIR)

# Chains at each level, and the clocks that the flow gives its own chains
SCAN_CHAIN_COUNT_reduce_slice = 4
SCAN_CHAIN_COUNT_reduce_engine = 29
SCAN_CHAIN_COUNT = $(SCAN_CHAIN_COUNT_$(SCAN_LEVEL))
EXPECTED_CLOCKS = $(join $(addsuffix =,$(SCAN_CHAIN_PORTS)),$(SCAN_CHAIN_CLOCKS))

# Hardened partitions: their own trace and the netlist that the simulation reads
SCAN_PARTITIONS_reduce_slice =
SCAN_PARTITIONS_reduce_engine = reduce_slice=build/checks/scan_reduce_slice/chains.json
SCAN_PARTITION_NETLISTS_reduce_engine = $(SCAN_NETLIST_reduce_slice)
SCAN_PARTITION_PREFIX_reduce_engine = u_slice
PARTITION_TRACES = $(foreach item,$(SCAN_PARTITIONS_$(SCAN_LEVEL)),$(lastword $(subst =, ,$(item))))
PARTITION_NETLISTS = $(SCAN_PARTITION_NETLISTS_$(SCAN_LEVEL))

# Kit cell models where they lie; the kit has the regular threshold alone, so the others are twins of it
KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
PROJECT_MODELS = $(wildcard models/*.sv)
TWINS = _75t_L=_75t_R _75t_SL=_75t_R

hash = python3 scripts/stage_hash.py
chains = python3 scripts/scan_chains.py

.PHONY: scan-level FORCE
FORCE:

scan-level: $(S)/sim.pass

# Trace
$(S)/trace.hash: FORCE
	@mkdir -p $(S)
	@$(hash) $@ --files $(SCAN_NETLIST) $(SLOW_LIBS) $(PARTITION_TRACES) scripts/scan_chains.py scripts/def_reader.py \
	  --values "TOP=$(TOP)" "CHAINS=$(SCAN_CHAIN_COUNT)" "CLOCKS=$(EXPECTED_CLOCKS)" "PARTITIONS=$(SCAN_PARTITIONS_$(SCAN_LEVEL)) $(SCAN_PARTITION_PREFIX_$(SCAN_LEVEL))"

$(S)/trace.pass: $(S)/trace.hash
	@rm -f $@
	$(chains) trace $(SCAN_NETLIST) --top $(TOP) --liberty $(SLOW_LIBS) --output $(S) \
	  $(addprefix --partition ,$(SCAN_PARTITIONS_$(SCAN_LEVEL))) \
	  $(addprefix --partition-prefix ,$(SCAN_PARTITION_PREFIX_$(SCAN_LEVEL))) \
	  --chains $(SCAN_CHAIN_COUNT) --expect-clock $(EXPECTED_CLOCKS) > $(S)/trace.log 2>&1 \
	  || { cat $(S)/trace.log; exit 1; }
	@grep -E 'chain|PASS' $(S)/trace.log
	@touch $@

# Shift simulation
$(S)/sim.hash: $(S)/trace.pass FORCE
	@$(hash) $@ --files $(S)/chains.json $(SCAN_SIM_NETLIST) $(PARTITION_NETLISTS) $(KIT_MODELS) $(PROJECT_MODELS) \
	  tests/scan/scan_shift_tb.sv scripts/scan_chains.py tools/scan.mk --values "TWINS=$(TWINS)"

$(S)/sim.pass: $(S)/sim.hash
	@rm -f $@
	$(chains) bench $(S)/chains.json --output $(S)
	$(chains) models --netlist $(SCAN_SIM_NETLIST) $(PARTITION_NETLISTS) --kit $(KIT_MODELS) \
	  --extra $(PROJECT_MODELS) --twin $(TWINS) --output $(S)/cells.v
# Give the kit's files as libraries, so that the project's clock-gate model stands in for the kit's
	{ echo "+incdir+$(S)"; \
	  for file in $(PROJECT_MODELS); do echo $$file; done; \
	  for file in $(KIT_MODELS); do echo "-v $$file"; done; \
	  echo $(S)/cells.v; \
	  for file in $(PARTITION_NETLISTS) $(SCAN_SIM_NETLIST); do echo $$file; done; \
	  echo $(S)/scan_dut.sv; echo tests/scan/scan_shift_tb.sv; } > $(S)/files.f
	$(POPPY) sim -f $(S)/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps --seed 1 \
	  --threads 4 --build-threads 4 > $(S)/sim.log 2>&1 || { tail -n 30 $(S)/sim.log; exit 1; }
	@grep -E '^scan (chain [0-9]+: (PASS|FAIL)|shift)' $(S)/sim.log
	@grep -q '^scan shift: [0-9]* passed, 0 failed' $(S)/sim.log
	@touch $@

endif
