# Targets of the routed levels that sign-off does not measure

# Flow targets that route each level
TARGETS_FLOW_reduce_slice ?= route-slice
TARGETS_FLOW_reduce_engine ?= route-engine

# Sign-off reports of whole runs, which hold the IR drop of each level
IR_REPORT_reduce_slice ?= build/signoff/reduce_slice/report.json
IR_REPORT_reduce_engine ?= build/signoff/reduce_engine/report.json
IR_REPORT_reduce_slice_b0 ?= build/signoff/reduce_slice_b0/report.json
IR_REPORT_reduce_engine_b0 ?= build/signoff/reduce_engine_b0/report.json

# Build folders of each revision
REV_BUILD_a0 = build
REV_BUILD_b0 = build/b0

ifndef TARGETS_LEVEL

TARGETS_MAKE = $(MAKE) --no-print-directory -f flow/targets.mk

.PHONY: check-clocks check-ir-share check-routed check-routed-slice check-routed-engine \
  check-clocks-b0 check-ir-share-b0 check-routed-b0

# Clock insertion and skew of both levels, for which there is no limit, and
# the lead that the RAM clocks take on the slice's registers at the slow corner
check_clocks = python3 scripts/check_clocks.py --pending signoff/pending --corners slow fast \
  --level reduce_slice$(2) $(1)/reduce_slice/logs/routed_func.log clk \
  --level reduce_engine$(2) $(1)/reduce_engine/logs/routed_func.log clk,pclk \
  --ram-lead reduce_slice$(2) slow 50 70

check-clocks: $(TARGETS_FLOW_reduce_slice) $(TARGETS_FLOW_reduce_engine)
	$(call check_clocks,$(REV_BUILD_a0),)

# Revision B0's clocks, whose trees are A0's
check-clocks-b0: b0-engine
	$(call check_clocks,$(REV_BUILD_b0),_b0)

# Static drop of both levels added within 2.5% on every rail, from sign-off's
# reports alone, since sign-off judges each level against its own share
check_ir_share = python3 scripts/check_ir_share.py --total-pct 2.5 \
  --level reduce_slice$(2) $(IR_REPORT_reduce_slice$(2)) $(1)/reduce_slice/final.def \
  --level reduce_engine$(2) $(IR_REPORT_reduce_engine$(2)) $(1)/reduce_engine/final.def

check-ir-share:
	$(call check_ir_share,$(REV_BUILD_a0),)

check-ir-share-b0:
	$(call check_ir_share,$(REV_BUILD_b0),_b0)

# Floorplan, scan, spare-cell and threshold-voltage checks of the routed levels
check-routed: check-routed-slice check-routed-engine

check-routed-slice: $(TARGETS_FLOW_reduce_slice)
	$(TARGETS_MAKE) TARGETS_LEVEL=reduce_slice routed-level

check-routed-engine: $(TARGETS_FLOW_reduce_engine)
	$(TARGETS_MAKE) TARGETS_LEVEL=reduce_engine routed-level

# Revision B0's floorplan, spare-cell and threshold-voltage checks. The
# spare-cell rules are held on the spares that B0 left free. The floorplan is
# A0's, and so is its log.
check-routed-b0: b0-engine
	$(TARGETS_MAKE) TARGETS_LEVEL=reduce_slice B=$(REV_BUILD_b0)/reduce_slice SPARES_MAX_USED= \
	  FLOORPLAN_LOG=build/reduce_slice/logs/1_floorplan.log routed-level
	$(TARGETS_MAKE) TARGETS_LEVEL=reduce_engine B=$(REV_BUILD_b0)/reduce_engine SLICE_BUILD=$(REV_BUILD_b0)/reduce_slice \
	  SPARES_MAX_USED= FLOORPLAN_LOG=build/reduce_engine/logs/1_floorplan.log routed-level

else

include flow/platform.mk
include flow/$(TARGETS_LEVEL).mk

B = build/$(TARGETS_LEVEL)
FLOORPLAN_LOG = $(B)/logs/1_floorplan.log
SPARES_MAX_USED = 0

.PHONY: routed-level

# The routed layout holds fill and decap cells, which take no part in utilization
routed-level:
	python3 scripts/check_floorplan.py --level $(CHECK_LEVEL) --def $(B)/final.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS) --floorplan-log $(FLOORPLAN_LOG) \
	  --limits signoff/$(TARGETS_LEVEL).limits.toml --max-routing-layer $(MAX_ROUTING_LAYER) \
	  $(if $(CORE_UTILIZATION),--utilization $(CORE_UTILIZATION)) --halo $(MACRO_HALO) --edge-layers $(PIN_LAYERS_EDGE) \
	  --chains $(join $(addsuffix :,$(SCAN_CHAIN_PORTS)),$(SCAN_CHAIN_CLOCKS)) --fill-cells $(FILL_CELLS)
	python3 scripts/check_spares.py --def $(B)/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS) \
	  $(if $(SPARES_MAX_USED),--max-used $(SPARES_MAX_USED))
	python3 scripts/count_vt.py $(B)/final.v --max-slvt-pct 32 --macros $(VT_EXEMPT)

endif
