# ============================================================================
# Makefile - sync_refiner layout stages, checks and CI
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow

include tools/tools.mk

DESIGN      := sync_refiner
NETLIST     := build/synth/$(DESIGN).v
FUNC_SDC    := constraints/$(DESIGN)_func.sdc
SHIFT_SDC   := constraints/$(DESIGN)_shift.sdc
FLOW_DIR    := flow/$(DESIGN)

# Configuration of the layout. The block's layout is closed at the 130 MHz
# grade and signed off at both; each grade's file holds its clk period
# alone. The compact derivative (CONFIG=sync_refiner_compact) takes the
# same netlist into an outline of its own, closed and signed off at 115 MHz,
# with its settings in a block folder and its results in a build folder of
# their own.
CONFIG      ?= $(DESIGN)
ifeq ($(CONFIG),$(DESIGN))
CONFIG_BUILD := build
BLOCK_DIR    := $(FLOW_DIR)
GRADE_SDCS   := constraints/$(DESIGN)_grade_115.sdc constraints/$(DESIGN)_grade_130.sdc
LAYOUT_SDC   := constraints/$(DESIGN)_grade_130.sdc $(FUNC_SDC)
OVER_BOUND_CELLS := 300
PICTURE_DOC  := doc/layout.png
else ifeq ($(CONFIG),$(DESIGN)_compact)
CONFIG_BUILD := build/compact
BLOCK_DIR    := flow/$(CONFIG)
GRADE_SDCS   := constraints/$(DESIGN)_grade_115.sdc
LAYOUT_SDC   := constraints/$(DESIGN)_grade_115.sdc $(FUNC_SDC)
VIEWS_DIR    := build/compact/views
CHECKS_BUILD := build/compact/checks
REPORTS_BUILD := build/compact/reports
SIGNOFF_OUT  ?= build/signoff/compact
SPARES_TESTS := build/compact/tests/spares
SPARES_FAULT_OPTIONS := --pin spare_r2c04_nand0/A --cluster r2c04
VIEWS_COMMITTED := views/compact
VIEWS_MODEL_GRADE := 115
RESET_X_UNTIED := spare_r2c04_dff1
VIEWS_BAD_SPARE := spare_r2c04_nand0
OVER_BOUND_CELLS := 100
PICTURE_DOC  := doc/layout_compact.png
CLASSES_SIGNOFF := build/signoff/compact
CLASSES_GRADE := 115
LATENCY_SIGNOFF := build/signoff/compact
LATENCY_VIEWS := views/compact
LATENCY_DOC := runs/clock_latency_compact.rst
POWER_GRADES := 115
POWER_SIGNOFF_115 := build/signoff/compact
POWER_BUILD := build/compact/power
POWER_RECORD := runs/power_compact
POWER_BEFORE := runs/power_release_2_0
POWER_CHANGES := build/compact/power/no_changes.tsv
POWER_BEFORE_NAME := 2.0
POWER_AFTER_NAME := 2.1 compact
POWER_CHECK_LINES := 100000
else
$(error unknown configuration $(CONFIG))
endif
# The block folder's settings, read by every stage, and its clock settings
BLOCK_SETUP := $(if $(filter-out $(FLOW_DIR),$(BLOCK_DIR)),$(BLOCK_DIR)/setup.tcl)
BLOCK_CLOCK := $(if $(filter-out $(FLOW_DIR),$(BLOCK_DIR)),$(wildcard $(BLOCK_DIR)/clock.tcl))
BLOCK_PINS  := $(BLOCK_DIR)/pins.tcl
PLACE_DIR   := $(CONFIG_BUILD)/place

FLOORPLAN_DEF := $(PLACE_DIR)/$(DESIGN)_floorplan.def
PLACED_DEF    := $(PLACE_DIR)/$(DESIGN)_placed.def
CTS_DEF       := $(PLACE_DIR)/$(DESIGN)_cts.def
ROUTED_DEF    := $(PLACE_DIR)/$(DESIGN)_routed.def
FINAL_DIR     := $(CONFIG_BUILD)/final
FINAL_DEF     := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS     := $(FINAL_DIR)/$(DESIGN).gds
FINAL_IMAGE   := $(FINAL_DIR)/$(DESIGN).png
PLACED_IMAGE  := $(PLACE_DIR)/$(DESIGN)_placed.png
RULE_REPORT   := $(PLACE_DIR)/rule_report.rpt
CHECK_REPORT  := $(PLACE_DIR)/check_floorplan.rpt

export FLOW_BUILD_DIR := $(abspath $(PLACE_DIR))
export FLOW_NETLIST   := $(abspath $(NETLIST))
export FLOW_SDC       := $(abspath $(LAYOUT_SDC))
export FLOW_FINAL_DIR := $(abspath $(FINAL_DIR))
export FLOW_THREADS   := $(PNR_THREADS)
export FLOW_BLOCK_DIR := $(abspath $(BLOCK_DIR))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates: the
# stamp is rewritten only when the inputs' checksum differs from the last one.
FLOORPLAN_INPUTS := $(NETLIST) $(LAYOUT_SDC) flow/lib.tcl flow/kit_rules.tcl \
                    $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/floorplan.tcl \
                    $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn.tcl $(BLOCK_PINS) $(BLOCK_SETUP)
PLACE_INPUTS     := $(FLOORPLAN_DEF) $(LAYOUT_SDC) flow/lib.tcl flow/kit_rules.tcl \
                    $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl \
                    $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/spares.tcl $(BLOCK_SETUP)

define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PLACE_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/place.stamp: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

CTS_INPUTS   := $(PLACED_DEF) $(LAYOUT_SDC) flow/lib.tcl flow/kit_rules.tcl \
                $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/clock.tcl tools/pnr_hooks.tcl $(BLOCK_SETUP) $(BLOCK_CLOCK)
ROUTE_INPUTS := $(CTS_DEF) $(LAYOUT_SDC) flow/lib.tcl flow/kit_rules.tcl \
                $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route.tcl tools/pnr_hooks.tcl $(BLOCK_SETUP)

$(PLACE_DIR)/cts.stamp: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(PLACE_DIR)/route.stamp: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

FINAL_INPUTS := $(ROUTED_DEF) $(LAYOUT_SDC) flow/lib.tcl flow/kit_rules.tcl \
                $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/final.tcl $(BLOCK_SETUP)

$(FINAL_DIR)/final.stamp: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
.PHONY: floorplan place cts route final
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)
cts: $(CTS_DEF)
route: $(ROUTED_DEF)
final: $(FINAL_DEF)

$(FLOORPLAN_DEF): $(PLACE_DIR)/floorplan.stamp
	mkdir -p $(PLACE_DIR)
	$(call run_pnr,$(FLOW_DIR)/floorplan.tcl,$(PLACE_DIR)/floorplan.log)
	cat $(PLACE_DIR)/floorplan.rpt

$(PLACED_DEF): $(PLACE_DIR)/place.stamp
	$(call run_pnr,$(FLOW_DIR)/place.tcl,$(PLACE_DIR)/place.log)
	head -3 $(PLACE_DIR)/place_timing.rpt

$(CTS_DEF): $(PLACE_DIR)/cts.stamp
	$(call run_pnr,$(FLOW_DIR)/clock.tcl,$(PLACE_DIR)/cts.log)
	head -3 $(PLACE_DIR)/cts_timing.rpt

$(ROUTED_DEF): $(PLACE_DIR)/route.stamp
	$(call run_pnr,$(FLOW_DIR)/route.tcl,$(PLACE_DIR)/route.log)
	head -3 $(PLACE_DIR)/route_timing.rpt

$(FINAL_DEF): $(FINAL_DIR)/final.stamp
	$(call run_pnr,$(FLOW_DIR)/final.tcl,$(FINAL_DIR)/final.log)
	head -3 $(FINAL_DIR)/final_timing.rpt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's layouts are read where they lie and never copied
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MAP      := $(KIT_PLATFORM)/sg13g2.map
KIT_LEFS     := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(KIT_SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
KIT_GDS      := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
PYTHON       := $(or $(PYTHON_EXE),python3)

# $(1): DEF, $(2): LEF files, $(3): GDS out
define stream_gds
$(PYTHON) scripts/stream_gds.py --def $(1) --map $(KIT_MAP) --top $(DESIGN) --out $(3) \
  $(addprefix --lef ,$(2)) $(addprefix --gds ,$(KIT_GDS))
endef

# $(1): GDS; the count of each cut layer must equal the database's
define check_vias
$(PYTHON) scripts/check_gds_vias.py --gds $(1) --top $(DESIGN) --map $(KIT_MAP) \
  --cuts $(FINAL_DIR)/via_cuts.txt --library-prefix sg13g2_ --library-prefix RM_IHPSG13_
endef

.PHONY: gds check-gds check-gds-bad
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) scripts/stream_gds.py scripts/check_gds_vias.py
	$(call stream_gds,$(FINAL_DEF),$(KIT_LEFS),$@.tmp) > $(FINAL_DIR)/stream.log 2>&1 || { tail -20 $(FINAL_DIR)/stream.log; exit 1; }
	$(call check_vias,$@.tmp) | tee $(FINAL_DIR)/check_gds_vias.rpt
	mv $@.tmp $@

check-gds: $(FINAL_GDS)
	$(call check_vias,$(FINAL_GDS))

# Streamed without the technology LEF, the routed vias are lost and the check must fail
check-gds-bad: $(FINAL_DEF)
	mkdir -p build/tests
	$(call stream_gds,$(FINAL_DEF),$(filter-out %tech.lef,$(KIT_LEFS)),build/tests/no_tech_lef.gds) > build/tests/no_tech_lef.log 2>&1
	if $(call check_vias,build/tests/no_tech_lef.gds) > build/tests/no_tech_lef.rpt; then \
	  echo "check_gds_vias passed the bad case"; exit 1; \
	fi
	grep MISMATCH build/tests/no_tech_lef.rpt

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad check-floorplan-moved check-floorplan-full rule-report rule-report-routed picture signoff-early

check-floorplan: $(PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(abspath $(FLOORPLAN_DEF)) CHECK_REPORT=$(abspath $(PLACE_DIR)/check_start.rpt) \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_start.log)
	CHECK_STAGE=placed CHECK_DEF=$(abspath $(PLACED_DEF)) CHECK_REPORT=$(abspath $(CHECK_REPORT)) \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(PLACE_DIR)/check_floorplan.log)
	grep -h "start utilization\|FAIL" $(PLACE_DIR)/check_start.rpt || true
	grep -c PASS $(CHECK_REPORT)

# The bad case must fail: a check that passes it is broken
check-floorplan-bad:
	mkdir -p build/tests
	if CHECK_STAGE=placed CHECK_DEF=$(abspath tests/cases/bad_floorplan/bad_floorplan.def) \
	   CHECK_REPORT=$(abspath build/tests/bad_floorplan.rpt) FLOW_BUILD_DIR=$(abspath build/tests) \
	   $(PNR) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > build/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed the bad case"; exit 1; \
	fi
	grep -c FAIL build/tests/bad_floorplan.rpt

# The placed design with its die grown by ten rows must fail the frozen outline
check-floorplan-moved: $(PLACED_DEF)
	mkdir -p build/tests
	python3 tests/move_outline.py $(PLACED_DEF) build/tests/moved_outline.def
	if CHECK_STAGE=placed CHECK_DEF=$(abspath build/tests/moved_outline.def) \
	   CHECK_REPORT=$(abspath build/tests/moved_outline.rpt) FLOW_BUILD_DIR=$(abspath build/tests) \
	   $(PNR) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > build/tests/moved_outline.log 2>&1; then \
	  echo "check_floorplan passed a moved outline"; exit 1; \
	fi
	grep -E '^FAIL +die outline' build/tests/moved_outline.rpt

# A netlist with a fourth lane no longer fits the frozen outline, and the
# floorplan stage must stop on it
check-floorplan-full:
	$(MAKE) synth SYNTH_DIR=build/tests/synth_lanes4 SYNTH_LANES=4
	mkdir -p build/tests/floorplan_lanes4
	if FLOW_NETLIST=$(abspath build/tests/synth_lanes4/$(DESIGN).v) FLOW_BUILD_DIR=$(abspath build/tests/floorplan_lanes4) \
	   $(PNR) -threads $(PNR_THREADS) -exit $(FLOW_DIR)/floorplan.tcl > build/tests/floorplan_lanes4.log 2>&1; then \
	  echo "the floorplan stage took a netlist above the start utilization"; exit 1; \
	fi
	grep -o 'start utilization .* no longer fits the frozen outline' build/tests/floorplan_lanes4.log

rule-report: $(PLACED_DEF)
	RULE_DEF=$(abspath $(PLACED_DEF)) RULE_REPORT=$(abspath $(RULE_REPORT)) \
	  $(call run_pnr,scripts/rule_report.tcl,$(PLACE_DIR)/rule_report.log)
	tail -3 $(RULE_REPORT)

rule-report-routed: $(ROUTED_DEF)
	RULE_DEF=$(abspath $(ROUTED_DEF)) RULE_REPORT=$(abspath $(PLACE_DIR)/rule_report_routed.rpt) \
	  $(call run_pnr,scripts/rule_report.tcl,$(PLACE_DIR)/rule_report_routed.log)
	tail -3 $(PLACE_DIR)/rule_report_routed.rpt

picture: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(PLACED_DEF) scripts/picture.tcl
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 4 -exit scripts/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# The routed layout, small enough for the README
.PHONY: picture-final final-image
final-image: $(FINAL_IMAGE)

picture-final: $(FINAL_IMAGE)
	cp $(FINAL_IMAGE) $(PICTURE_DOC)

$(FINAL_IMAGE): $(FINAL_DEF) scripts/picture.tcl
	PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 4 -exit scripts/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

signoff-early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out build/signoff/early
	signoff run signoff/$(DESIGN)_130.toml --early $(PLACED_DEF) --out build/signoff/early_130

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci ci-flow signoff-ci ci-checks ci-compact
ci-flow: synth place check-floorplan check-floorplan-bad check-floorplan-moved check-floorplan-full check-spares-bad check-constrained-bad rule-report picture signoff-early

CI_THREADS ?= 8

signoff-ci: bench-design
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci -j $(CI_THREADS)

# The four-state reset check and the scan shift run on the placed netlist
ci-checks: $(PLACED_DEF)
	$(MAKE) sim-reset-x
	$(MAKE) check-reset-x-netlist check-reset-x-netlist-bad RESET_X_NETLIST=$(PLACE_DIR)/$(DESIGN)_placed.v
	$(MAKE) check-scan-shift SCAN_NETLIST=$(PLACE_DIR)/$(DESIGN)_placed.v
	$(MAKE) check-scan-shift-bad SCAN_NETLIST=$(PLACE_DIR)/$(DESIGN)_placed.v
	$(MAKE) check-scan-capture check-scan-capture-bad CAPTURE_NETLIST=$(PLACE_DIR)/$(DESIGN)_placed.v
	$(MAKE) check-outputs check-outputs-bad

# The compact derivative's placement and its floorplan check with the
# bad case of its own bound
ci-compact:
	$(MAKE) CONFIG=$(DESIGN)_compact place check-floorplan check-floorplan-over-bound

ci: signoff-ci ci-flow equivalence-placed ci-checks ci-compact scoreboard-cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every stage is rebuilt from the checkout, then the sign-off command and the
# own checks run; outside CI, as a whole run takes about an hour
SIGNOFF_OUT     ?= build/signoff/full
SIGNOFF_THREADS ?= 8

# --record renews runs/signoff.csv, --release applies the release bars
SIGNOFF_FLAGS   ?=

# The own checks (scan shift, clock tree, current density) come in as the
# target own-checks; without them the run cannot pass
-include scripts/checks.mk

# Hand-off views built from the final layout
-include scripts/views.mk

# Worst paths and the placed picture
-include scripts/reports.mk

# Unit-level proofs of mutant survivors
-include scripts/mutant_formal.mk

# Bad cases of the spare-cell checks
-include scripts/spares.mk

# Power breakdown and workload activity
-include scripts/power.mk

# Port traces of every bench run against release 1.3
-include scripts/output_traces.mk

# Cases of the testbench's scoreboard
-include scripts/scoreboard.mk

# Scan capture through the clock gates
-include scripts/scan_capture.mk

# The project's cases on the locked testbench and model
-include scripts/bench.mk

# Both layouts are built from the checkout, the compact derivative from the
# block's netlist, each held to release 3.0's checksum, and all three
# configurations are judged
.PHONY: signoff signoff-build signoff-run signoff-build-compact signoff-run-compact own-checks-compact \
        check-release-layout-compact
signoff:
	rm -rf build/synth build/place build/final build/compact
	$(MAKE) signoff-build
	$(MAKE) check-release-layout
	$(MAKE) signoff-build-compact
	$(MAKE) check-release-layout-compact
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) signoff-run-compact || status=1; \
	exit $$status

signoff-build-compact:
	$(MAKE) CONFIG=$(DESIGN)_compact final gds views final-image rule-report-routed check-floorplan \
	  check-floorplan-over-bound check-gds-bad

# The derivative's own checks, and the bad cases of those that first run
# on its layout
signoff-run-compact: bench-design
	status=0; \
	signoff run signoff/$(DESIGN)_compact.toml --out build/signoff/compact -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) CONFIG=$(DESIGN)_compact own-checks-compact || status=1; \
	exit $$status

own-checks-compact:
	$(MAKE) check-scan-shift check-scan-shift-bad check-scan-capture check-scan-capture-bad check-reset-x-netlist check-reset-x-netlist-bad check-weak-netlist \
	  check-clocks check-clocks-bad check-current-density check-current-density-bad check-abstract check-abstract-bad \
	  check-spares-bad path-classes check-spares-view-bad DENSITY_IR_DIR=build/signoff/compact/ir

signoff-build: synth final gds views $(FINAL_IMAGE) rule-report-routed check-floorplan check-gds-bad \
               check-weak-netlist-bad compare-abstract-bad

# Both grades judge the one layout, one after the other, since each run
# renews its own rows of the record. The current density is checked at the
# 130 MHz grade's currents, the larger.
signoff-run: bench-design
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(DESIGN)_130.toml --out $(SIGNOFF_OUT)_130 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	if [ -f scripts/checks.mk ]; then $(MAKE) own-checks DENSITY_IR_DIR=$(SIGNOFF_OUT)_130/ir || status=1; \
	else echo "own checks: scripts/checks.mk is missing"; status=1; fi; \
	exit $$status

.PHONY: clean-place
clean-place:
	rm -rf $(PLACE_DIR) $(FINAL_DIR)

# ----------------------------------------------------------------------------
# Trial global route of a placement
# ----------------------------------------------------------------------------
# Row density, the densest windows, overflow by layer and slack at global
# route, before any later stage. The congestion map comes from the open
# tool's own global route with the same layers and adjustments.
.PHONY: trial-route
trial-route: $(PLACED_DEF)
	$(call run_pnr,scripts/trial_route.tcl,$(PLACE_DIR)/trial_route.log)
	sed -n '/Final congestion report/,/^Total/p' $(PLACE_DIR)/trial_route.log
	PICTURE_DEF=$(abspath $(PLACED_DEF)) PICTURE_PNG=$(abspath $(PLACE_DIR))/trial_congestion.png QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_splash -threads $(PNR_THREADS) -gui scripts/picture_congestion.tcl > $(PLACE_DIR)/trial_congestion.log 2>&1 \
	  && test -s $(PLACE_DIR)/trial_congestion.png && ! grep -q '^picture_congestion:' $(PLACE_DIR)/trial_congestion.log \
	  || { tail -20 $(PLACE_DIR)/trial_congestion.log; exit 1; }

# ----------------------------------------------------------------------------
# Released layouts
# ----------------------------------------------------------------------------
# The flow must rebuild release 3.0's final layouts byte for byte, so that a
# later metal change starts from them. Release 2.0's and 2.1's checksums
# hold at their own commits.
.PHONY: check-release-layout
check-release-layout: $(FINAL_DEF)
	sha256sum --check flow/sync_refiner/release_3_0.sha256

check-release-layout-compact:
	$(MAKE) CONFIG=$(DESIGN)_compact final
	sha256sum --check flow/sync_refiner/release_3_0_compact.sha256

# ----------------------------------------------------------------------------
# Cell area by kind
# ----------------------------------------------------------------------------
AREA_DEFS ?= build/final/$(DESIGN).def $(FINAL_DEF)

.PHONY: area-by-kind
area-by-kind:
	python3 scripts/area_by_kind.py $(addprefix --lef ,$(filter-out %tech.lef,$(KIT_LEFS))) $(AREA_DEFS)

# The compact outline with release 2.0's cell settings, before recovery
.PHONY: trial-route-compact
trial-route-compact:
	$(MAKE) trial-route CONFIG=$(DESIGN)_compact BLOCK_DIR=flow/$(DESIGN)_compact/trial \
	  BLOCK_PINS=flow/$(DESIGN)_compact/pins.tcl CONFIG_BUILD=build/compact/trial

# The floorplan check of a configuration must fail a start above its own
# bound: the floorplan with more scan flip-flops of 63.5 um2 each, 300 for
# the block (0.57% of its core) and 100 for the compact derivative (0.24%)
.PHONY: check-floorplan-over-bound
check-floorplan-over-bound: $(FLOORPLAN_DEF)
	mkdir -p $(CONFIG_BUILD)/tests
	python3 tests/add_cells.py --count $(OVER_BOUND_CELLS) $(FLOORPLAN_DEF) $(CONFIG_BUILD)/tests/over_bound.def
	if CHECK_STAGE=floorplan CHECK_DEF=$(abspath $(CONFIG_BUILD)/tests/over_bound.def) \
	   CHECK_REPORT=$(abspath $(CONFIG_BUILD)/tests/over_bound.rpt) FLOW_BUILD_DIR=$(abspath $(CONFIG_BUILD)/tests) \
	   $(PNR) -threads $(PNR_THREADS) -exit scripts/check_floorplan.tcl > $(CONFIG_BUILD)/tests/over_bound.log 2>&1; then \
	  echo "check_floorplan passed a start above its bound"; exit 1; \
	fi
	grep -E '^FAIL +start utilization' $(CONFIG_BUILD)/tests/over_bound.rpt
