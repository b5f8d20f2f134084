# All-reduce engine

LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/level.mk

.PHONY: all ci signoff model ram-gate-test apb-wait-test $(addprefix ci-,$(CI_STEPS)) synth-slice place-slice report-slice views-slice check-slice early-slice \
  tree-slice global-route-slice route-slice synth-engine place-engine report-engine check-engine early-engine \
  tree-engine global-route-engine route-engine clean

all: check-slice check-engine

# Reduction slice
synth-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice synth

place-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice place

report-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice report

views-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice views

tree-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice tree

global-route-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice global-route

route-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice route views

check-slice:
	$(LEVEL_MAKE) LEVEL=reduce_slice check

early-slice: report-slice
	signoff run signoff/reduce_slice.toml --early build/reduce_slice/placed.def --out build/signoff/reduce_slice.early

# Engine top level, on the routed slice's abstract and timing views
synth-engine: views-slice
	$(LEVEL_MAKE) LEVEL=reduce_engine synth

place-engine: views-slice
	$(LEVEL_MAKE) LEVEL=reduce_engine place

report-engine: views-slice
	$(LEVEL_MAKE) LEVEL=reduce_engine report

check-engine: views-slice
	$(LEVEL_MAKE) LEVEL=reduce_engine check

tree-engine: views-slice
	$(LEVEL_MAKE) LEVEL=reduce_engine tree

global-route-engine: views-slice
	$(LEVEL_MAKE) LEVEL=reduce_engine global-route

route-engine: route-slice
	$(LEVEL_MAKE) LEVEL=reduce_engine route

early-engine: report-engine
	signoff run signoff/reduce_engine.toml --early build/reduce_engine/placed.def --out build/signoff/reduce_engine.early

# Continuous integration: the benches with sign-off's function checks, and
# the layout of both levels and both revisions with their checks. Each step
# waits for the steps whose results it reads, and up to three run side by
# side, the layouts at four threads and sign-off's function checks on five
# cores, which keeps the machine's 15 cores busy. A step whose prerequisite
# failed does not run, and the last line counts the steps that passed,
# failed and did not run.
CI_STEPS = route-slice route-engine b0-rtl b0-slice b0-engine b0-equiv-engine b0-check-engine \
  function-engine function-engine-b0 early-engine equiv-engine function-slice function-slice-b0 \
  b0-equiv-slice early-slice check-engine b0-check-slice scan-slice scan-engine slack \
  equiv-slice check-slice lane-bench ram-gate apb-wait model-tests
CI_JOBS = 3
CI_FUNCTION_CORES = 5
CI_START ?= $(shell date +%s)
CI_LOGS = build/ci

# Steps that read what earlier steps build
CI_AFTER_route-engine = route-slice
CI_AFTER_check-slice = route-slice
CI_AFTER_early-slice = route-slice
CI_AFTER_scan-slice = route-slice
CI_AFTER_equiv-slice = route-slice
CI_AFTER_check-engine = route-engine
CI_AFTER_early-engine = route-engine
CI_AFTER_scan-engine = route-engine scan-slice
CI_AFTER_equiv-engine = route-engine
CI_AFTER_slack = route-engine
CI_AFTER_function-slice-b0 = b0-rtl
CI_AFTER_function-engine-b0 = b0-rtl
CI_AFTER_apb-wait = b0-rtl
CI_AFTER_b0-slice = route-slice b0-rtl
CI_AFTER_b0-check-slice = b0-slice
CI_AFTER_b0-equiv-slice = b0-slice
CI_AFTER_b0-engine = route-engine b0-slice
CI_AFTER_b0-check-engine = b0-engine
CI_AFTER_b0-equiv-engine = b0-engine

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.result; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -O -j $(CI_JOBS) CI_START=$$start $(foreach step,$(CI_STEPS),$(CI_LOGS)/$(step).result); \
	passed=$$(cat $(CI_LOGS)/*.result 2>/dev/null | grep -c passed); \
	failed=$$(cat $(CI_LOGS)/*.result 2>/dev/null | grep -c failed); \
	expected=$$(echo $(CI_STEPS) | wc -w); \
	missing=$$((expected - passed - failed)); \
	echo "$$passed passed, $$failed failed, $$missing not run, in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 -a $$missing -eq 0

$(foreach step,$(CI_STEPS),$(eval $(CI_LOGS)/$(step).result: $(foreach after,$(CI_AFTER_$(step)),$(CI_LOGS)/$(after).result)))

$(CI_LOGS)/%.result:
	@echo "ci: $* started"; start=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-$* > $(CI_LOGS)/$*.log 2>&1; then \
	  echo passed > $@; end=$$(date +%s); \
	  echo "ci: $* passed in $$((end - start)) s, from $$((start - $(CI_START))) to $$((end - $(CI_START))) s"; \
	  tail -n 3 $(CI_LOGS)/$*.log; \
	else \
	  echo failed > $@; end=$$(date +%s); \
	  echo "ci: $* FAILED in $$((end - start)) s, from $$((start - $(CI_START))) to $$((end - $(CI_START))) s"; \
	  tail -n 40 $(CI_LOGS)/$*.log; exit 1; \
	fi

ci-model-tests:
	python3 -m pytest -q tests/model tests/checks

ci-ram-gate: ram-gate-test
ci-apb-wait: apb-wait-test

ci-lane-bench:
	mkdir -p build/lanes/ci
	verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module combine_lane_tb -f tests/lanes/combine_lane.f \
	  --Mdir build/lanes/ci -o lane_tb
	build/lanes/ci/lane_tb | tee build/lanes/ci/run.log
	grep -v "^- " build/lanes/ci/run.log | tail -n 1 | grep -qx "BENCH PASS"

ci-function-slice:
	signoff run signoff/reduce_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/signoff/ci_slice_function

ci-function-engine:
	signoff run signoff/reduce_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/signoff/ci_engine_function

# Revision B0's sources, its benches on them, and its metal-only stage at
# both levels with the XOR, the spare count and the equivalence
ci-b0-rtl: b0-rtl

ci-function-slice-b0: b0-rtl
	signoff run signoff/reduce_slice_b0.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/signoff/ci_slice_b0_function

ci-function-engine-b0: b0-rtl
	signoff run signoff/reduce_engine_b0.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_CORES) --out build/signoff/ci_engine_b0_function

ci-b0-slice: b0-slice
ci-b0-check-slice: b0-check-slice
ci-b0-equiv-slice: b0-equiv-slice
ci-b0-engine: b0-engine
ci-b0-check-engine: b0-check-engine
ci-b0-equiv-engine: b0-equiv-engine

# The floorplan, spare-cell and threshold-voltage checks of the routed
# layout cover those of the placed one, which CI leaves out
ci-check-slice: check-routed-slice
ci-check-engine: check-routed-engine
ci-scan-slice: scan-slice
ci-scan-engine: scan-engine
ci-equiv-slice: equiv-slice
ci-equiv-engine: equiv-engine

ci-early-slice: report-slice
	signoff run signoff/reduce_slice.toml --early build/reduce_slice/placed.def --out build/signoff/ci_slice_early

ci-early-engine: report-engine
	signoff run signoff/reduce_engine.toml --early build/reduce_engine/placed.def --out build/signoff/ci_engine_early

ci-route-slice: route-slice report-slice
ci-route-engine: route-engine report-engine

ci-slack: report-slice report-engine route-engine
	python3 scripts/check_slack.py --pending signoff/pending --stage placed \
	  build/reduce_slice/logs/report.log build/reduce_engine/logs/report.log
	python3 scripts/check_slack.py --pending signoff/pending --stage routed \
	  build/reduce_slice/logs/routed_func.log build/reduce_engine/logs/routed_func.log

# Whole sign-off: both revisions rebuilt to GDS at both levels, B0's patched
# sources and their synthesis, which B0's configurations read, the sign-off
# command on each configuration, slices before tops, and the project's own
# checks of what it does not measure. Each part runs whatever the others
# gave; the last line counts the failures. With SIGNOFF_RELEASE=1 each
# configuration with no row in signoff/pending runs with the release bars,
# and one with a pending row, which those bars fail, runs without them and
# is named. A release run compares its figures with runs/signoff.csv and
# may not write them, so it leaves out --record.
SIGNOFF_CONFIGS = reduce_slice reduce_engine reduce_slice_b0 reduce_engine_b0
SIGNOFF_CHECKS = flat-timing flat-timing-b0 check-clocks check-clocks-b0 check-ir-share check-ir-share-b0 \
  check-routed check-routed-b0 scan-slice scan-engine b0-scan-slice b0-scan-engine \
  equiv-slice equiv-engine b0-equiv-slice b0-equiv-engine b0-check-slice b0-check-engine
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE ?=

signoff: route-engine b0-engine b0-synth-slice b0-synth-engine
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  flags="$(SIGNOFF_FLAGS)"; \
	  if test -n "$(SIGNOFF_RELEASE)"; then \
	    if grep -q "^$$config:" signoff/pending; then \
	      echo "signoff: $$config has pending rows, and runs without the release bars"; \
	    else \
	      flags="$$(echo $$flags | sed 's/--record//') --release"; \
	    fi; \
	  fi; \
	  signoff run signoff/$$config.toml --out build/signoff/$$config $$flags || failed=$$((failed + 1)); \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed parts failed"; test $$failed -eq 0

# RAM clock gates: no edge on a RAM's clock pins in a cycle without its
# access, read data held, and the same test failing with either gate left open
ram-gate-test:
	$(MAKE) --no-print-directory -f tests/ram_gate/ram_gate.mk ram-gate-test

# APB accesses in both revisions while slices are held by an idle chunk or a
# full egress port, each within its bound in pclk cycles, and the releases
# written then taking effect at the ports
apb-wait-test:
	$(MAKE) --no-print-directory -f tests/apb_wait/apb_wait.mk apb-wait-test

# Murphi models of the slot protocol, outside CI
model:
	bash model/murphi/run.sh

clean:
	rm -rf build/reduce_slice build/reduce_engine

# Scan shift simulation and equivalence of the placed netlists
include tools/scan.mk tools/equiv.mk
include eco/b0.mk flow/handoff.mk
include flow/flat_timing.mk flow/targets.mk flow/hold_table.mk flow/hold_correlation.mk
