# ==========================================================================
# eco.mk - metal revision of release 1.2: sources, netlist and layout
# ==========================================================================

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_STAMP   := $(ECO_SRC)/sources.stamp

# --------------------------------------------------------------------------
# Revised sources
# --------------------------------------------------------------------------
# rtl/, model/ and tb/ stay those of release 1.2; the revision's are copies
# with the patches applied, rebuilt when the content of either changes
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(ECO_STAMP): $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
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

# Directed runs of the revision, beside every run of release 1.2
ECO_BENCH_RUNS  := $(BENCH_RUNS) test=weak,seed=11

.PHONY: eco-sources eco-synth eco-bench eco-verilator eco-gate-weak
eco-sources: $(ECO_STAMP)

# --------------------------------------------------------------------------
# Revised netlist
# --------------------------------------------------------------------------
# Synthesized on its own with release 1.2's settings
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
# A sign-off run's layout and parasitics, in each grade: setup at slow and
# hold at fast. Release 1.2's runs give the figures before the change.
ENDPOINTS_SIGNOFF ?= build/signoff/full
ENDPOINTS_NAME    ?= release_1_2
ENDPOINTS_BUILD   := build/eco/reports/endpoints_$(ENDPOINTS_NAME)

.PHONY: eco-endpoints
eco-endpoints:
	mkdir -p $(ENDPOINTS_BUILD)
	for grade in 115 130; do \
	  signoff_dir=$(ENDPOINTS_SIGNOFF)$$( [ $$grade = 130 ] && echo _130 ); \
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
# Layout change on release 1.2's final database
# --------------------------------------------------------------------------
# Release 1.2's layout is rebuilt by its own flow and must be byte for byte
# the released one before the change is made on it
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_DEF       := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_INPUTS    := $(FINAL_DEF) $(LAYOUT_SDC) flow/lib.tcl flow/kit_rules.tcl $(FLOW_DIR)/setup.tcl \
                 $(FLOW_DIR)/eco.tcl eco/weak_steps.tcl $(PLACE_DIR)/spare_cells.txt

.PHONY: eco-start eco-layout
eco-start: $(FINAL_DEF)
	sha256sum --check --quiet eco/release_1_2.sha256 || { echo "release 1.2's final layout was not rebuilt as released"; exit 1; }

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
ECO_VIEWS_DIR := $(ECO_BUILD)/views

.PHONY: eco-gds eco-views
eco-gds: $(ECO_GDS_FILE)

$(ECO_GDS_FILE): $(ECO_DEF) scripts/stream_gds.py
	$(call stream_gds,$(ECO_DEF),$(KIT_LEFS),$@.tmp) > $(ECO_FINAL_DIR)/stream.log 2>&1 || { tail -20 $(ECO_FINAL_DIR)/stream.log; exit 1; }
	mv $@.tmp $@

# Into a folder of their own, so that release 1.2's sign-off keeps proving
# views/ against its own build
eco-views: $(ECO_GDS_FILE)
	$(MAKE) views VIEWS_FINAL=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  VIEWS_SPARES_USED=$(ECO_FINAL_DIR)/spares_used.txt

# --------------------------------------------------------------------------
# Sign-off of the revision
# --------------------------------------------------------------------------
ECO_SIGNOFF_OUT ?= build/signoff/eco

.PHONY: eco-signoff-build eco-signoff-run eco-own-checks
eco-signoff-build: synth final gds eco-synth eco-layout eco-gds eco-views eco-rule-report eco-picture \
                   eco-compare-gds eco-compare-gds-bad eco-check-spares eco-check-spares-bad eco-gate-weak-bad

eco-signoff-run:
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(DESIGN)_eco_130.toml --out $(ECO_SIGNOFF_OUT)_130 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-endpoints ENDPOINTS_SIGNOFF=$(ECO_SIGNOFF_OUT) ENDPOINTS_NAME=revision || status=1; \
	exit $$status

# Scan shift with the revision's chain report, four-state reset with every
# spare flip-flop of the placement stage (the four in use are reset by the
# clk reset), clocks with the new sinks, current density at 130 MHz
ECO_CHECK_VARS := CHECKS_BUILD=$(ECO_BUILD)/checks SCAN_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
                  SCAN_REPORT=$(ECO_FINAL_DIR)/scan_chains.rpt RESET_X_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v \
                  CLOCK_DEF=$(ECO_DEF) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                  DENSITY_IR_DIR=$(ECO_SIGNOFF_OUT)_130/ir DENSITY_DEF=$(ECO_SIGNOFF_OUT)_130/layout/final.def

eco-own-checks:
	$(MAKE) own-checks $(ECO_CHECK_VARS)
	$(MAKE) eco-gate-weak ECO_GATE_NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v

# --------------------------------------------------------------------------
# Rule report of the revised layout
# --------------------------------------------------------------------------
.PHONY: eco-rule-report
eco-rule-report: $(ECO_DEF)
	mkdir -p $(ECO_BUILD)/reports
	RULE_DEF=$(abspath $(ECO_DEF)) RULE_REPORT=$(abspath $(ECO_BUILD))/reports/rule_report.rpt \
	  $(call run_pnr,scripts/rule_report.tcl,$(ECO_BUILD)/reports/rule_report.log)
	tail -3 $(ECO_BUILD)/reports/rule_report.rpt

# --------------------------------------------------------------------------
# Weak-step cases on a netlist
# --------------------------------------------------------------------------
# The holds at both ends of the vote counter and the hold across idle
# cycles, outside the sign-off run list; the revised layout's netlist is
# given as ECO_GATE_NETLIST
ECO_GATE_NETLIST ?= $(ECO_SYNTH_NETLIST)
ECO_GATE_BUILD   ?= $(ECO_BUILD)/gate_weak
ECO_GATE_RUNS    := test=weak_hold,seed=1 test=weak_idle,seed=1

eco-gate-weak: $(ECO_STAMP) $(ECO_GATE_NETLIST)
	@mkdir -p $(ECO_GATE_BUILD)
	@for run in $(ECO_GATE_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  log=$(ECO_GATE_BUILD)/$$run.log; \
	  start=$$(date +%s); \
	  $(call run_bench_netlist,$(ECO_SRC)/rtl/sync_refiner_pkg.sv $(ECO_GATE_NETLIST),$(ECO_BENCH_FILES),$$args,$$log); \
	  last=$$(tail -n 1 $$log); \
	  printf '%-24s %5d s  %s\n' $$run $$(( $$(date +%s) - start )) "$$last"; \
	  test "$$last" = "BENCH PASS" || exit 1; \
	done

# Release 1.2's netlist loses lock on the first weak step, so the cases
# must fail on it
.PHONY: eco-gate-weak-bad
eco-gate-weak-bad: $(ECO_STAMP) $(SYNTH_NETLIST)
	if $(MAKE) eco-gate-weak ECO_GATE_NETLIST=$(SYNTH_NETLIST) ECO_GATE_BUILD=$(ECO_BUILD)/gate_weak_base; then \
	  echo "the weak-step cases passed release 1.2's netlist"; exit 1; \
	fi
	grep -c 'ERROR\|BENCH FAIL' $(ECO_BUILD)/gate_weak_base/*.log

# --------------------------------------------------------------------------
# Picture of the changed nets
# --------------------------------------------------------------------------
# The session with the GUI exits with 0 whatever the script's exit code, so
# its failure is read from the log and the missing picture
ECO_PICTURE := $(ECO_BUILD)/reports/eco_change.png

.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	mkdir -p $(ECO_BUILD)/reports
	rm -f $(ECO_PICTURE)
	PICTURE_DEF=$(abspath $(ECO_DEF)) PICTURE_NETS=$(abspath $(ECO_FINAL_DIR))/nets_rerouted.txt \
	  PICTURE_PNG=$(abspath $(ECO_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  timeout 600 $(REPORT_OPENROAD) -gui scripts/picture_eco.tcl > $(ECO_BUILD)/reports/picture.log 2>&1 \
	  && test -s $(ECO_PICTURE) && ! grep -q '^picture_eco:' $(ECO_BUILD)/reports/picture.log \
	  || { tail -20 $(ECO_BUILD)/reports/picture.log; exit 1; }
	grep 'changed nets shown' $(ECO_BUILD)/reports/picture.log
