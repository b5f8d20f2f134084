# Revision B0 sources

B0_DIR ?= build/b0

ifndef B0_LEVEL

B0_SRC = $(B0_DIR)/src
B0_FOLDERS = rtl tb models designs tests/cases
B0_PATCHES := $(sort $(wildcard eco/*.patch))
B0_INPUTS := $(shell find $(B0_FOLDERS) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: b0-rtl FORCE
FORCE:

b0-rtl: $(B0_DIR)/src.applied

# Hash the frozen sources and the patches by content
$(B0_DIR)/src.hash: FORCE
	@mkdir -p $(B0_DIR)
	@python3 scripts/stage_hash.py $@ --files $(B0_INPUTS) $(B0_PATCHES) --values "FOLDERS=$(B0_FOLDERS)"

# Copy the frozen sources and apply every patch. A hunk that needs fuzz, or
# that was applied already, fails the target, because B0 must be exactly
# A0 plus the patches.
$(B0_DIR)/src.applied: $(B0_DIR)/src.hash
	@rm -rf $(B0_SRC) $(B0_DIR)/designs $@
	@mkdir -p $(B0_SRC) $(B0_DIR)/designs
	@echo "b0: copying $(B0_FOLDERS) to $(B0_SRC)"
	@cp -R --parents $(B0_FOLDERS) $(B0_SRC)/
	@test -n "$(B0_PATCHES)" || { echo "b0: no patch in eco/"; exit 1; }
	@for patch in $(B0_PATCHES); do \
	  echo "b0: applying $$patch"; \
	  patch -d $(B0_SRC) -p1 -F0 --forward --batch --no-backup-if-mismatch < $$patch \
	    || { echo "b0: $$patch does not apply cleanly"; exit 1; }; \
	done

# Sign-off reads a design's paths from the repository root, so a second copy
# of each design file names the patched sources.
	@for design in $(B0_SRC)/designs/*.json; do \
	  sed -E 's#"((rtl|tb|models|tests/cases)(/[^"]*)?)"#"$(B0_SRC)/\1"#g' $$design > $(B0_DIR)/designs/$$(basename $$design); \
	done
	@echo "b0: design files for runs from the repository root in $(B0_DIR)/designs"
	@touch $@

# Revision B0 of the slice, made on A0's routed database. B0_A0 is A0's
# build folder and B0_A0_FLOW the target that brings it up to date; give
# B0_A0_FLOW= to work from a copy of A0 that is not rebuilt.
B0_A0 ?= build/reduce_slice
B0_A0_FLOW ?= route-slice
B0_SLICE = $(B0_DIR)/reduce_slice
B0_SLICE_MAKE = $(MAKE) --no-print-directory -f eco/b0.mk B0_LEVEL=reduce_slice LEVEL=reduce_slice B0_A0=$(B0_A0)

.PHONY: b0-slice b0-synth-slice b0-check-slice b0-equiv-slice

b0-slice: $(B0_A0_FLOW)
	$(B0_SLICE_MAKE) b0-level

b0-check-slice: b0-slice
	$(B0_SLICE_MAKE) b0-checks

# Synthesis of the patched RTL, for the equivalence check's hints and for
# sign-off's comparison of the final netlist with the synthesized one
b0-synth-slice: b0-rtl
	$(B0_SLICE_MAKE) SOURCES_FROM=$(B0_DIR)/designs/reduce_slice.json synth

# Equivalence of B0's final netlist with the patched RTL, in two proofs in
# folders of build/b0 given by their real paths: the patched RTL against its
# own synthesis, with that synthesis's stages as hints, and that synthesis
# against the final netlist, gate against gate. Each proof claims that every
# power-up of its netlist acts as one of its golden, so the two together
# claim it of the final netlist and the RTL. The proof in one step, with
# A0's stages or B0's as hints, found no relation between the registers
# within its budget (record r22), while each step here ends in seconds.
# The error register is a spare flop, and its copy for the check takes the
# register's synthesized name, by which the search pairs it.
B0_EQUIV = $(MAKE) --no-print-directory -f tools/equiv.mk EQUIV_LEVEL=reduce_slice B=$(B0_SLICE) \
  SOURCES_FROM=$(B0_DIR)/designs/reduce_slice.json CHECKS=$$(realpath $(B0_DIR)/checks)

b0-equiv-slice: b0-slice b0-synth-slice
	@mkdir -p $(B0_DIR)/checks
	@register=$$(sed -n 's/^b0: error register \([^ ]*\) .*/\1/p' $(B0_SLICE)/logs/b0_routed.log); \
	reference=$$(grep -o 'u_match\.err_repeated_child\$$[A-Za-z_]*' $(B0_SLICE)/synth.v | sort -u); \
	test -n "$$register" -a "$$(echo $$reference | wc -w)" -eq 1 \
	  || { echo "b0: no error register in the stage log, or no single synthesized name for it"; exit 1; }; \
	echo "$$register $$reference" > $(B0_SLICE)/equiv_rename.txt; \
	echo "b0: the checked copy names $$register $$reference"
	$(B0_EQUIV) EQUIV_NAME=equiv_reduce_slice_synth EQUIV_NETLIST=$(B0_SLICE)/synth.v \
	  EQUIV_STAGES=$(B0_SLICE)/stages equiv-level
	$(B0_EQUIV) EQUIV_NAME=equiv_reduce_slice EQUIV_GOLDEN_NETLIST=$(B0_SLICE)/synth.v \
	  EQUIV_RENAME_FILE=$(B0_SLICE)/equiv_rename.txt equiv-level

# Scan shift of B0's slice netlist through every chain. The error register
# is a spare flop that B0 stitched into a chain, so the trace must place it
# on one, or the shift would pass without it.
B0_SCAN_DIR ?= $(B0_DIR)/checks/scan_reduce_slice

.PHONY: b0-scan-slice

b0-scan-slice: b0-slice
	$(MAKE) --no-print-directory -f tools/scan.mk SCAN_LEVEL=reduce_slice \
	  SCAN_NETLIST=$(B0_SLICE)/final.v SCAN_DIR=$(B0_SCAN_DIR) scan-level
	@register=$$(sed -n 's/^b0: error register \([^ ]*\) .*/\1/p' $(B0_SLICE)/logs/b0_routed.log); \
	test -n "$$register" || { echo "b0: no error register in the stage log"; exit 1; }; \
	awk -F '\t' -v register="$$register" '$$4 == register { found = 1; \
	  print "b0: error register " register " on chain " $$1 " at position " $$2 } END { exit !found }' \
	  $(B0_SCAN_DIR)/chains.txt || { echo "b0: error register $$register is on no scan chain"; exit 1; }

# Revision B0 of the top, made on A0's routed top. It reads the views of
# B0's slice, so that the path from each slice's err_repeated_child into the
# top's error registers is timed, and merges B0's slice GDS.
B0_ENGINE_A0 ?= build/reduce_engine
B0_ENGINE_A0_FLOW ?= route-engine
B0_ENGINE = $(B0_DIR)/reduce_engine
B0_ENGINE_MAKE = $(MAKE) --no-print-directory -f eco/b0.mk B0_LEVEL=reduce_engine LEVEL=reduce_engine \
  B0_A0=$(B0_ENGINE_A0) SLICE_BUILD=$(B0_SLICE)

.PHONY: b0-engine b0-synth-engine b0-check-engine b0-equiv-engine b0-scan-engine

b0-engine: $(B0_ENGINE_A0_FLOW) b0-slice
	$(B0_ENGINE_MAKE) b0-level

b0-check-engine: b0-engine
	$(B0_ENGINE_MAKE) b0-checks

b0-synth-engine: b0-rtl b0-slice
	$(B0_ENGINE_MAKE) SOURCES_FROM=$(B0_DIR)/designs/reduce_engine.json synth

# Equivalence of B0's final top netlist with the patched RTL. The change
# adds no register, so no instance is renamed.
b0-equiv-engine: b0-engine b0-synth-engine
	@mkdir -p $(B0_DIR)/checks
	$(MAKE) --no-print-directory -f tools/equiv.mk EQUIV_LEVEL=reduce_engine B=$(B0_ENGINE) \
	  SOURCES_FROM=$(B0_DIR)/designs/reduce_engine.json EQUIV_STAGES=$(B0_ENGINE_A0)/stages \
	  CHECKS=$$(realpath $(B0_DIR)/checks) equiv-level

# Scan shift of B0's top netlist, with B0's slice netlist and its trace
b0-scan-engine: b0-engine b0-scan-slice
	$(MAKE) --no-print-directory -f tools/scan.mk SCAN_LEVEL=reduce_engine \
	  SCAN_NETLIST=$(B0_ENGINE)/final.v SCAN_DIR=$(B0_DIR)/checks/scan_reduce_engine \
	  SCAN_PARTITIONS_reduce_engine=reduce_slice=$(B0_SCAN_DIR)/chains.json \
	  SCAN_PARTITION_NETLISTS_reduce_engine=$(B0_SLICE)/final.v scan-level

else

# Stages of a B0 level, in a folder of their own. The final stage and
# everything after it are the flow's own, on the routed B0 database.
override B = $(B0_DIR)/$(LEVEL)
override ROUTED_DB = $(B)/b0_routed.odb
include flow/level.mk

B0_A0 ?= build/$(LEVEL)
B0_A0_DB = $(B0_A0)/15_final.odb
B0_ENV = CORNERS FLOW_MODES CLOCK_TREE_BUILT CLOCK_ROUTING_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER RAM_MASTERS
B0_SPARE_GATE_LIMIT ?= 30

.PHONY: b0-level b0-checks

# Connect the spare cells and route the touched nets on A0's routed database.
# The script writes the database before it judges the routing, so a failed
# run removes it.
B0_CONNECT = eco/b0_$(patsubst reduce_%,%,$(LEVEL))_connect.tcl
B0_REPORT = eco/b0_$(patsubst reduce_%,%,$(LEVEL))_report.tcl

$(B)/b0_routed.hash: $(B0_A0_DB) FORCE
	@mkdir -p $(B)/logs
	@$(hash) $@ --files eco/b0_route.tcl eco/b0_common.tcl $(B0_CONNECT) $(B0_REPORT) $(B0_A0_DB) $(LAYOUT_INPUTS) $(TREE_FILES) \
	  $(EXTRACT_FILES) --values "THREADS=$(PNR_THREADS)" "LOOP_THROUGH=$(LOOP_THROUGH)" \
	  $(foreach name,$(B0_ENV),"$(name)=$($(name))")

$(B)/b0_routed.odb: $(B)/b0_routed.hash
	@echo "stage b0_routed of $(TOP) from $(B0_A0_DB)"
	@rm -f $@ $(B)/b0_routed.def
	IN_DB=$(B0_A0_DB) STAGE=b0_routed B0_OUT=$(B) B0_CONNECT=$(B0_CONNECT) B0_REPORT=$(B0_REPORT) \
	  $(foreach name,$(B0_ENV),$(name)="$($(name))") \
	  $(call run_layout,eco/b0_route.tcl,$(B)/logs/b0_routed.log) \
	  || { rm -f $@; grep -E '^(b0|figure)|rror' $(B)/logs/b0_routed.log | tail -n 30; exit 1; }
	@grep -E '^(stage|figure|b0:)' $(B)/logs/b0_routed.log || true

# Final files, the slice's views and routed timing, then the figures that
# decide B0. The flow's views serve a hardened slice; the top's own models,
# which need the slice's, are the hand-off's (flow/handoff.mk).
B0_VIEWS = $(if $(filter reduce_slice,$(LEVEL)),views)

b0-level: $(B)/final.gds $(B)/final.spef $(B0_VIEWS) routed-reports
	@echo "b0: revision B0 of $(TOP) in $(B)"
	@grep -h -E '^figure b0_(spare_gates|spare_flops|route_violations|wiring_faults|antenna_violations|cells_changed) ' \
	  $(B)/logs/b0_routed.log
	@for mode in $(ROUTED_MODES); do \
	  grep -E '^figure (setup|hold)_wns_[a-z]+_ps ' $(B)/logs/routed_$$mode.log | sed "s/^figure /b0: routed $$mode /"; \
	done
	@if test -n "$(LOOP_THROUGH)"; then \
	  grep -E '^figure loop_slack_ps ' $(B)/logs/routed_func.log | sed "s/^figure /b0: routed func /"; \
	fi
	@grep -qx 'figure b0_route_violations 0' $(B)/logs/b0_routed.log \
	  || { echo "b0: the router left violations in $(B)/b0_route_drc.rpt"; exit 1; }

# Layout XOR below M1 and the count of spare cells that B0 takes. Each
# check is then run on a bad input and must fail: the XOR on copies of B0's
# GDS with one cell moved by a site in each cell named here, the count with
# no spare gate allowed.
B0_XOR_FAULT_CELLS_reduce_slice = reduce_slice
B0_XOR_FAULT_CELLS_reduce_engine = reduce_slice reduce_engine
B0_M1_GDS_LAYER = 19

b0-checks: $(B)/final.gds $(B)/final.def
	python3 scripts/layout_xor.py --before $(B0_A0)/final.gds --after $(B)/final.gds --top $(TOP) \
	  --tech $(KLAYOUT_TECH) --below M1
	python3 scripts/check_spare_use.py --before $(B0_A0)/final.def --after $(B)/final.def \
	  --liberty $(SLOW_LIBS) --max-gates $(B0_SPARE_GATE_LIMIT)
	@for cell in $(B0_XOR_FAULT_CELLS_$(LEVEL)); do \
	  python3 scripts/move_one_cell.py --input $(B)/final.gds --output $(B)/xor_fault.gds --cell $$cell \
	    --below $(B0_M1_GDS_LAYER) || exit 1; \
	  if python3 scripts/layout_xor.py --before $(B0_A0)/final.gds --after $(B)/xor_fault.gds --top $(TOP) \
	    --tech $(KLAYOUT_TECH) --below M1 > $(B)/logs/xor_fault.log 2>&1; then \
	    echo "b0: the layout XOR passed a copy with one cell moved in $$cell"; exit 1; \
	  fi; \
	  grep -E 'only (before|after)|instances inside|FAIL' $(B)/logs/xor_fault.log | head -n 3; \
	done; rm -f $(B)/xor_fault.gds
	@if python3 scripts/check_spare_use.py --before $(B0_A0)/final.def --after $(B)/final.def \
	  --liberty $(SLOW_LIBS) --max-gates 0 > $(B)/logs/spare_fault.log 2>&1; then \
	  echo "b0: the spare count passed B0 with no spare gate allowed"; exit 1; \
	fi; tail -n 1 $(B)/logs/spare_fault.log
	@echo "b0: both checks failed on their bad inputs"

endif
