# ==========================================================================
# eco.mk - metal-only change on a released layout
# ==========================================================================

# A change is described by its patches of the sources (eco/*.patch), and
# for each die by its gate list (ECO_CHANGE) and the checksum of the
# released final layout it starts from (ECO_BASE_SUM). The revised sources,
# netlist and bench are shared; each die's layout, views and reports go to
# its own folder.
ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_STAMP    := $(ECO_SRC)/sources.stamp
ECO_DIE      := $(CONFIG_BUILD)/eco
ifeq ($(CONFIG),$(DESIGN))
ECO_CHANGE   ?= eco/overrun_2_0.tcl
ECO_BASE_SUM ?= flow/$(DESIGN)/release_2_0.sha256
ECO_VIEWS_COMMITTED ?= views/fix
ECO_ENDPOINT_RUNS ?= 115:full 130:full_130
ECO_ENDPOINT_FIX  ?= 115:fix 130:fix_130
ECO_CONFIGS  ?= $(DESIGN)_fix:fix $(DESIGN)_fix_130:fix_130
else
ECO_CHANGE   ?= eco/overrun_compact.tcl
ECO_BASE_SUM ?= flow/$(DESIGN)/release_2_1_compact.sha256
ECO_VIEWS_COMMITTED ?= views/compact_fix
ECO_ENDPOINT_RUNS ?= 115:compact
ECO_ENDPOINT_FIX  ?= 115:compact_fix
ECO_CONFIGS  ?= $(DESIGN)_compact_fix:compact_fix
endif
ECO_REPORTS  ?= $(ECO_DIE)/reports
export ECO_CHANGE := $(abspath $(ECO_CHANGE))

# --------------------------------------------------------------------------
# Revised sources
# --------------------------------------------------------------------------
# rtl/, model/ and tb/ stay those of the base release; the revision's are
# copies with the patches applied, rebuilt when the content of either changes
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(ECO_STAMP): $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
	@test -n "$(ECO_PATCHES)" || { echo "no patch of the sources in eco/"; exit 1; }
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_ORIGINALS) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb; \
	  cp -r rtl model tb $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; echo "revised sources in $(ECO_SRC)"; \
	fi

ECO_RTL         := $(ECO_SRC)/rtl/sync_refiner_pkg.sv \
                   $(filter-out $(ECO_SRC)/rtl/sync_refiner_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO_RTL_FILES   := $(ECO_SRC)/rtl/sync_refiner_pkg.sv \
                   $(filter-out $(ECO_SRC)/rtl/sync_refiner_pkg.sv $(ECO_SRC)/rtl/sync_refiner.sv,$(ECO_RTL)) \
                   $(ECO_SRC)/rtl/sync_refiner.sv
ECO_BENCH_FILES := $(ECO_SRC)/model/sync_refiner_model_pkg.sv \
                   $(ECO_SRC)/tb/sync_refiner_scoreboard_pkg.sv \
                   $(ECO_SRC)/tb/sync_refiner_tb.sv

# Directed runs that the revision adds, beside every run of the base
ECO_EXTRA_RUNS  ?= test=overrun_sweep,seed=12
ECO_BENCH_RUNS  := $(BENCH_RUNS) $(ECO_EXTRA_RUNS)

.PHONY: eco-sources eco-design eco-synth eco-bench eco-verilator
eco-sources: $(ECO_STAMP)

# The revision's design file: the base's, on the patched copies and with
# the added runs
ECO_DESIGN := $(ECO_BUILD)/design.json

eco-design: $(ECO_STAMP)
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: "$(ECO_SRC)/" + path if path.split("/")[0] in ("rtl", "model", "tb") else path; \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  design["bench"]["plusargs"] += ["+" + run.replace(",", " +") for run in sys.argv[1:]]; \
	  json.dump(design, open("$(ECO_DESIGN)", "w"), indent=2)' $(ECO_EXTRA_RUNS)
	@echo "revision's design file in $(ECO_DESIGN)"

# --------------------------------------------------------------------------
# Revised netlist
# --------------------------------------------------------------------------
# Synthesized on its own with the base release's settings
ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/sync_refiner.v

eco-synth: $(ECO_STAMP)
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)"

# --------------------------------------------------------------------------
# Revised testbench on the revised RTL
# --------------------------------------------------------------------------
ECO_SIM_BUILD := $(ECO_BUILD)/sim

eco-bench: $(ECO_STAMP)
	$(MAKE) sim-bench SIM_BUILD=$(ECO_SIM_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-verilator: $(ECO_STAMP)
	$(MAKE) sim-verilator SIM_BUILD=$(ECO_SIM_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

# --------------------------------------------------------------------------
# Slack of the endpoints the change touches
# --------------------------------------------------------------------------
# A sign-off run's layout and parasitics, in each grade of the die: setup
# at slow and hold at fast. The released configurations' runs give the
# figures before the change (ENDPOINTS_NAME=base), the fix's runs those
# after it (ENDPOINTS_NAME=revision).
ENDPOINTS_NAME    ?= base
ENDPOINTS_RUNS    ?= $(if $(filter revision,$(ENDPOINTS_NAME)),$(ECO_ENDPOINT_FIX),$(ECO_ENDPOINT_RUNS))
ENDPOINTS_BUILD   := $(ECO_REPORTS)/endpoints_$(ENDPOINTS_NAME)

.PHONY: eco-endpoints
eco-endpoints:
	mkdir -p $(ENDPOINTS_BUILD)
	for run in $(ENDPOINTS_RUNS); do \
	  grade=$${run%%:*}; signoff_dir=build/signoff/$${run#*:}; \
	  for corner in slow fast; do \
	    FLOW_SDC="$(abspath constraints/$(DESIGN)_grade_$$grade.sdc $(FUNC_SDC))" ENDPOINTS_CORNER=$$corner \
	    ENDPOINTS_DEF=$$signoff_dir/layout/final.def ENDPOINTS_SPEF_DIR=$$signoff_dir/parasitics \
	    ENDPOINTS_REPORT=$(ENDPOINTS_BUILD)/$${grade}_$$corner.rpt \
	    $(REPORT_OPENROAD) -exit scripts/eco_endpoints.tcl > $(ENDPOINTS_BUILD)/$${grade}_$$corner.log 2>&1 \
	    || { tail -20 $(ENDPOINTS_BUILD)/$${grade}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(ENDPOINTS_BUILD)/*.rpt

# --------------------------------------------------------------------------
# Layout change on the released final database
# --------------------------------------------------------------------------
# The base layout is rebuilt by its own flow and must be byte for byte the
# released one before the change is made on it
ECO_FINAL_DIR := $(ECO_DIE)/final
ECO_DEF       := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_INPUTS    := $(FINAL_DEF) $(LAYOUT_SDC) flow/lib.tcl flow/kit_rules.tcl $(FLOW_DIR)/setup.tcl \
                 $(FLOW_DIR)/eco.tcl $(ECO_CHANGE) $(PLACE_DIR)/spare_cells.txt

.PHONY: eco-start eco-layout
eco-start: $(FINAL_DEF)
	test -f $(ECO_BASE_SUM) || { echo "no checksum of the released final layout ($(ECO_BASE_SUM))"; exit 1; }
	sha256sum --check $(ECO_BASE_SUM) || { echo "the base's final layout was not rebuilt as released"; exit 1; }

$(ECO_FINAL_DIR)/eco.stamp: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(ECO_DEF): $(ECO_FINAL_DIR)/eco.stamp
	$(MAKE) eco-start
	ECO_START_DIR=$(abspath $(FINAL_DIR)) ECO_DIR=$(abspath $(ECO_FINAL_DIR)) \
	  ECO_SPARES=$(abspath $(PLACE_DIR)/spare_cells.txt) \
	  $(call run_pnr,$(FLOW_DIR)/eco.tcl,$(ECO_FINAL_DIR)/eco.log)
	head -3 $(ECO_FINAL_DIR)/eco_timing.rpt

eco-layout: $(ECO_DEF)

# --------------------------------------------------------------------------
# GDS and hand-off views of the revision
# --------------------------------------------------------------------------
ECO_GDS_FILE  := $(ECO_FINAL_DIR)/$(DESIGN).gds
ECO_VIEWS_DIR := $(ECO_DIE)/views

.PHONY: eco-gds eco-views
eco-gds: $(ECO_GDS_FILE)

$(ECO_GDS_FILE): $(ECO_DEF) scripts/stream_gds.py
	$(call stream_gds,$(ECO_DEF),$(KIT_LEFS),$@.tmp) > $(ECO_FINAL_DIR)/stream.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/stream.log; exit 1; }
	mv $@.tmp $@

# Into a folder of their own, so that the released configurations keep
# proving their views against their own build
ECO_VIEWS_VARS := VIEWS_FINAL=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
                  VIEWS_SPARES_USED=$(ECO_FINAL_DIR)/spares_used.txt VIEWS_COMMITTED=$(ECO_VIEWS_COMMITTED)

.PHONY: eco-views-commit
eco-views: $(ECO_GDS_FILE)
	$(MAKE) views $(ECO_VIEWS_VARS)

eco-views-commit: $(ECO_GDS_FILE)
	$(MAKE) views-commit $(ECO_VIEWS_VARS)

# --------------------------------------------------------------------------
# Sign-off of the revision
# --------------------------------------------------------------------------
# Each configuration of the die includes its locked limits and
# signoff/sync_refiner_metal.toml, and writes to build/signoff/NAME
ECO_SIGNOFF_OUT := build/signoff/$(lastword $(subst :, ,$(firstword $(ECO_CONFIGS))))

.PHONY: eco-signoff-build eco-signoff-run eco-own-checks
eco-signoff-build: eco-start eco-design eco-synth eco-layout eco-gds eco-views eco-rule-report eco-picture \
                   eco-compare-gds eco-compare-gds-bad eco-check-spares eco-check-spares-bad

eco-signoff-run:
	status=0; \
	for run in $(ECO_CONFIGS); do \
	  signoff run signoff/$${run%%:*}.toml --out build/signoff/$${run#*:} -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-endpoints ENDPOINTS_NAME=revision || status=1; \
	exit $$status

# Scan shift with the revision's chain report, four-state reset on the
# changed netlist, clocks of the changed layout, and current density from
# the die's fastest grade
ECO_DENSITY_OUT := build/signoff/$(lastword $(subst :, ,$(lastword $(ECO_CONFIGS))))
ECO_CHECK_VARS := CHECKS_BUILD=$(ECO_DIE)/checks SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
                  SCAN_REPORT=$(ECO_FINAL_DIR)/scan_chains.rpt RESET_X_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
                  WEAK_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v CLOCK_DEF=$(ECO_DEF) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                  DENSITY_IR_DIR=$(ECO_DENSITY_OUT)/ir DENSITY_DEF=$(ECO_DENSITY_OUT)/layout/final.def \
                  VIEWS_FINAL=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_SPARES_USED=$(ECO_FINAL_DIR)/spares_used.txt

# Each check with its bad case on the changed layout. The port traces of
# the revised RTL and the abstract against release 1.3 belong to release
# 2.0's die alone, whose pins the derivative does not share.
ECO_OWN_CHECKS := check-scan-shift check-scan-shift-bad check-reset-x-netlist check-reset-x-netlist-bad \
                  check-weak-netlist check-clocks check-clocks-bad check-current-density check-current-density-bad \
                  check-abstract check-abstract-bad \
                  $(if $(filter $(DESIGN),$(CONFIG)),compare-abstract compare-abstract-bad check-outputs-fix check-outputs-bad)

eco-own-checks:
	$(MAKE) $(ECO_OWN_CHECKS) $(ECO_CHECK_VARS)

# --------------------------------------------------------------------------
# Rule report of the revised layout
# --------------------------------------------------------------------------
.PHONY: eco-rule-report
eco-rule-report: $(ECO_DEF)
	mkdir -p $(ECO_REPORTS)
	RULE_DEF=$(abspath $(ECO_DEF)) RULE_REPORT=$(abspath $(ECO_REPORTS))/rule_report.rpt \
	  $(call run_pnr,scripts/rule_report.tcl,$(ECO_REPORTS)/rule_report.log)
	tail -3 $(ECO_REPORTS)/rule_report.rpt

# --------------------------------------------------------------------------
# Picture of the changed nets
# --------------------------------------------------------------------------
# The session with the GUI exits with 0 whatever the script's exit code, so
# its failure is read from the log and the missing picture
ECO_PICTURE := $(ECO_REPORTS)/eco_change.png

.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	mkdir -p $(ECO_REPORTS)
	rm -f $(ECO_PICTURE)
	PICTURE_DEF=$(abspath $(ECO_DEF)) PICTURE_NETS=$(abspath $(ECO_FINAL_DIR))/nets_rerouted.txt \
	  PICTURE_PNG=$(abspath $(ECO_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(REPORT_OPENROAD) -gui scripts/picture_eco.tcl > $(ECO_REPORTS)/picture.log 2>&1 \
	  && test -s $(ECO_PICTURE) && ! grep -q '^picture_eco:' $(ECO_REPORTS)/picture.log \
	  || { tail -20 $(ECO_REPORTS)/picture.log; exit 1; }
	grep 'changed nets shown' $(ECO_REPORTS)/picture.log
