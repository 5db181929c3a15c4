# ============================================================================
# Makefile - sync_refiner layout stages, checks and CI
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow

include tools/tools.mk

DESIGN      := sync_refiner
PLACE_DIR   := build/place
NETLIST     := build/synth/$(DESIGN).v
FUNC_SDC    := constraints/$(DESIGN)_func.sdc
FLOW_DIR    := flow/$(DESIGN)

FLOORPLAN_DEF := $(PLACE_DIR)/$(DESIGN)_floorplan.def
PLACED_DEF    := $(PLACE_DIR)/$(DESIGN)_placed.def
CTS_DEF       := $(PLACE_DIR)/$(DESIGN)_cts.def
ROUTED_DEF    := $(PLACE_DIR)/$(DESIGN)_routed.def
PLACED_IMAGE  := $(PLACE_DIR)/$(DESIGN)_placed.png
RULE_REPORT   := $(PLACE_DIR)/rule_report.rpt
CHECK_REPORT  := $(PLACE_DIR)/check_floorplan.rpt

export FLOW_BUILD_DIR := $(abspath $(PLACE_DIR))
export FLOW_NETLIST   := $(abspath $(NETLIST))
export FLOW_SDC       := $(abspath $(FUNC_SDC))
export FLOW_THREADS   := $(PNR_THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates: the
# stamp is rewritten only when the inputs' checksum differs from the last one.
FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) flow/lib.tcl flow/kit_rules.tcl \
                    $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/floorplan.tcl \
                    $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn.tcl
PLACE_INPUTS     := $(FLOORPLAN_DEF) $(FUNC_SDC) flow/lib.tcl flow/kit_rules.tcl \
                    $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl \
                    $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_enable.tcl

define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PLACE_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/place.stamp: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

CTS_INPUTS   := $(PLACED_DEF) $(FUNC_SDC) flow/lib.tcl flow/kit_rules.tcl \
                $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/clock.tcl tools/pnr_hooks.tcl
ROUTE_INPUTS := $(CTS_DEF) $(FUNC_SDC) flow/lib.tcl flow/kit_rules.tcl \
                $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route.tcl tools/pnr_hooks.tcl

$(PLACE_DIR)/cts.stamp: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(PLACE_DIR)/route.stamp: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
.PHONY: floorplan place cts route
floorplan: $(FLOORPLAN_DEF)
place: $(PLACED_DEF)
cts: $(CTS_DEF)
route: $(ROUTED_DEF)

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

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad rule-report rule-report-routed picture signoff-early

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

signoff-early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci ci-flow signoff-ci
ci-flow: synth place check-floorplan check-floorplan-bad rule-report picture signoff-early

signoff-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

ci: signoff-ci ci-flow equivalence-placed

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------
.PHONY: final signoff
final signoff:
	@echo "make $@: this stage is not in the flow yet; it ends at the routed database"
	@exit 1

.PHONY: clean-place
clean-place:
	rm -rf $(PLACE_DIR)
