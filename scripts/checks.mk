# ==========================================================================
# checks.mk - scan shift, reset, clock tree and current density checks
# ==========================================================================

include tools/checks.mk

CHECKS_BUILD ?= build/checks
SIGNOFF_OUT  ?= build/signoff/full

.PHONY: own-checks
own-checks: check-scan-shift check-scan-capture check-scan-capture-bad check-reset-x-netlist check-weak-netlist check-clocks check-current-density \
            check-outputs compare-abstract

# ==========================================================================
# Scan shift through every chain
# ==========================================================================
# The final netlist once there is one, else the stitched placed netlist
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN).v) $(PLACE_DIR)/$(DESIGN)_placed.v)
SCAN_REPORT  ?= $(PLACE_DIR)/scan_chains.rpt
SCAN_BUILD   := $(CHECKS_BUILD)/scan
SCAN_LOG     := $(SCAN_BUILD)/scan_shift.log
SCAN_BAD_LOG := $(SCAN_BUILD)/scan_shift_crossed.log

.PHONY: check-scan-shift check-scan-shift-bad

$(SCAN_BUILD)/scan_chains.svh: $(SCAN_REPORT) tests/scan_chains.py
	mkdir -p $(SCAN_BUILD)
	python3 tests/scan_chains.py $(SCAN_REPORT) $@

check-scan-shift: $(SCAN_BUILD)/scan_chains.svh
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_BUILD),$(SCAN_LOG)); \
	  status=$$?; \
	  grep -E '^(chain .* first one|[0-9]+ bits compared|SCAN SHIFT)' $(SCAN_LOG); \
	  test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(SCAN_LOG)

# Two chains cross in the copy; the shift must catch it
check-scan-shift-bad: $(SCAN_BUILD)/scan_chains.svh
	python3 tests/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_BUILD)/crossed.v
	if $(call run_scan_shift,$(SCAN_BUILD)/crossed.v,$(SCAN_BUILD),$(SCAN_BAD_LOG)); then \
	  echo "the scan shift passed crossed chains"; exit 1; \
	fi
	grep -E '^(chain .* first one|[0-9]+ bits compared|SCAN SHIFT)' $(SCAN_BAD_LOG)
	grep -qx 'SCAN SHIFT FAIL' $(SCAN_BAD_LOG)

# ==========================================================================
# Four-state reset of the netlist with its spares
# ==========================================================================
# The netlist as for the scan shift, and the spare-cell list of the
# placement stage that built it
RESET_X_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN).v) $(PLACE_DIR)/$(DESIGN)_placed.v)
SPARE_LIST      ?= $(PLACE_DIR)/spare_cells.txt
RESET_X_BUILD   := $(CHECKS_BUILD)/reset_x
RESET_X_LOG     := $(RESET_X_BUILD)/reset_x.log
RESET_X_BAD_LOG := $(RESET_X_BUILD)/reset_x_untied.log
RESET_X_LINES   := '^(ERROR|RESET X|[0-9]+ (clk edges|spare flip-flops))'
RESET_X_UNTIED  ?= spare_r2c05_dff1

.PHONY: check-reset-x-netlist check-reset-x-netlist-bad

$(RESET_X_BUILD)/spare_flops.svh: $(SPARE_LIST) tests/spare_list.py
	mkdir -p $(RESET_X_BUILD)
	python3 tests/spare_list.py $(SPARE_LIST) $@

check-reset-x-netlist: $(RESET_X_BUILD)/spare_flops.svh
	$(call run_reset_x_netlist,$(RESET_X_NETLIST),$(RESET_X_BUILD),$(RESET_X_LOG)); \
	  status=$$?; \
	  grep -E $(RESET_X_LINES) $(RESET_X_LOG); \
	  test $$status -eq 0 && grep -qx 'RESET X PASS' $(RESET_X_LOG)

# One spare flip-flop's reset is taken off its tie net in the copy, so its
# Q stays unknown; the run must fail on that flip-flop by name
check-reset-x-netlist-bad: $(RESET_X_BUILD)/spare_flops.svh
	python3 tests/untie_spare_reset.py --instance $(RESET_X_UNTIED) $(RESET_X_NETLIST) $(RESET_X_BUILD)/untied.v
	if $(call run_reset_x_netlist,$(RESET_X_BUILD)/untied.v,$(RESET_X_BUILD),$(RESET_X_BAD_LOG)); then \
	  echo "the reset run passed a spare flip-flop out of reset"; exit 1; \
	fi
	grep -E $(RESET_X_LINES) $(RESET_X_BAD_LOG)
	grep -qx 'RESET X FAIL' $(RESET_X_BAD_LOG)
	grep -q 'spare flip-flop $(RESET_X_UNTIED): Q is x' $(RESET_X_BAD_LOG)

# ==========================================================================
# Weak steps on the netlist
# ==========================================================================
# The holds at both ends of the vote counter and the hold across idle
# cycles, which the sign-off run list has no room for
WEAK_NETLIST  ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN).v) $(PLACE_DIR)/$(DESIGN)_placed.v)
WEAK_BUILD    := $(CHECKS_BUILD)/weak
WEAK_RUNS     := test=weak_hold,seed=1 test=weak_idle,seed=1
WEAK_REGISTER := u_decision_unit.step_weak$$_DFF_PN0_

# $(1): netlist, $(2): folder of the logs
define run_weak_netlist
mkdir -p $(2); \
for run in $(WEAK_RUNS); do \
  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
  log=$(2)/$$run.log; \
  $(call run_bench_netlist,rtl/sync_refiner_pkg.sv $(1),$(BENCH_FILES),$$args,$$log); \
  last=$$(tail -n 1 $$log); \
  printf '%-24s %s\n' $$run "$$last"; \
  test "$$last" = "BENCH PASS" || exit 1; \
done
endef

.PHONY: check-weak-netlist check-weak-netlist-bad
check-weak-netlist:
	$(call run_weak_netlist,$(WEAK_NETLIST),$(WEAK_BUILD))

# With the step's copy of the weak flag held at 0, every weak step holds
# the cell and the second one must fail the runs
check-weak-netlist-bad:
	mkdir -p $(WEAK_BUILD)/stuck
	python3 tests/stuck_register_input.py --instance '$(WEAK_REGISTER)' $(WEAK_NETLIST) $(WEAK_BUILD)/stuck/netlist.v
	if ( $(call run_weak_netlist,$(WEAK_BUILD)/stuck/netlist.v,$(WEAK_BUILD)/stuck) ); then \
	  echo "the weak-step runs passed a netlist without the step's flag"; exit 1; \
	fi
	grep -c 'ERROR\|BENCH FAIL' $(WEAK_BUILD)/stuck/*.log

# ==========================================================================
# Clock insertion delay and skew
# ==========================================================================
# The final layout once there is one. A sign-off run's parasitics folder as
# CLOCK_SPEF_DIR gives its corner RC instead of nominal extraction, and then
# goes with that run's layout/final.def as CLOCK_DEF.
CLOCK_DEF      ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN).def) $(PLACE_DIR)/$(DESIGN)_routed.def)
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS  := slow fast typical
CLOCK_BUILD    := $(CHECKS_BUILD)/clocks
CLOCK_CHECKS   := $(addprefix check-clocks-,$(CLOCK_CORNERS))

.PHONY: check-clocks check-clocks-bad $(CLOCK_CHECKS)
check-clocks: $(CLOCK_CHECKS)

$(CLOCK_CHECKS): check-clocks-%:
	mkdir -p $(CLOCK_BUILD)
	CLOCK_CORNER=$* CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SPEF_DIR=$(if $(CLOCK_SPEF_DIR),$(abspath $(CLOCK_SPEF_DIR))) \
	  CLOCK_REPORT=$(abspath $(CLOCK_BUILD))/clocks_$*.rpt \
	  $(call run_pnr,scripts/clock_report.tcl,$(CLOCK_BUILD)/clocks_$*.log)
	cat $(CLOCK_BUILD)/clocks_$*.rpt

# One register gets a chain of buffers in front of its clock pin. Its added
# wires can't be extracted, so the copy is timed with the parasitics of the
# layout itself, extracted here whatever that layout's own verdict.
CLOCK_BAD_BUILD    := $(CLOCK_BUILD)/delayed_sink
CLOCK_BAD_SPEF_DIR := $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR),$(CLOCK_BAD_BUILD))

check-clocks-bad:
	mkdir -p $(CLOCK_BAD_BUILD)
	DELAY_DEF_IN=$(abspath $(CLOCK_DEF)) DELAY_DEF_OUT=$(abspath $(CLOCK_BAD_BUILD))/delayed_sink.def \
	  $(call run_pnr,tests/delay_clock_sink.tcl,$(CLOCK_BAD_BUILD)/delay.log)
	$(if $(CLOCK_SPEF_DIR),,CLOCK_CORNER=slow CLOCK_DEF=$(abspath $(CLOCK_DEF)) \
	  CLOCK_REPORT=$(abspath $(CLOCK_BAD_BUILD))/layout.rpt \
	  $(call try_pnr,scripts/clock_report.tcl,$(CLOCK_BAD_BUILD)/layout.log) || true)
	if CLOCK_CORNER=slow CLOCK_DEF=$(abspath $(CLOCK_BAD_BUILD))/delayed_sink.def \
	   CLOCK_SPEF_DIR=$(abspath $(CLOCK_BAD_SPEF_DIR)) CLOCK_REPORT=$(abspath $(CLOCK_BAD_BUILD))/delayed_sink.rpt \
	   $(call try_pnr,scripts/clock_report.tcl,$(CLOCK_BAD_BUILD)/delayed_sink.log); then \
	  echo "the clock report passed a delayed sink"; exit 1; \
	fi
	cat $(CLOCK_BAD_BUILD)/delayed_sink.rpt
	grep -q '^FAIL clk' $(CLOCK_BAD_BUILD)/delayed_sink.rpt
	grep -qF "latest   $$(cat $(CLOCK_BAD_BUILD)/delayed_sink.def.sink)" $(CLOCK_BAD_BUILD)/delayed_sink.rpt

# ==========================================================================
# Clock insertion delay and skew by sink group
# ==========================================================================
# A report for diagnosis, with no limits of its own: the check above gives
# the verdict. It stops where a group is empty or a sink has no arrival.
# CLOCK_ESTIMATE=1 in the environment times a layout without wires, such as
# the clock tree stage's DEF, from placement.
.PHONY: clock-groups

clock-groups:
	mkdir -p $(CLOCK_BUILD)
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SPEF_DIR=$(if $(CLOCK_SPEF_DIR),$(abspath $(CLOCK_SPEF_DIR))) \
	    CLOCK_REPORT=$(abspath $(CLOCK_BUILD))/groups_$$corner.rpt \
	    $(call run_pnr,scripts/clock_groups.tcl,$(CLOCK_BUILD)/groups_$$corner.log); \
	done

# ==========================================================================
# DC current density of the supply wires and vias
# ==========================================================================
# Currents of a sign-off run, with that run's own copy of the layout, so
# that a layout rebuilt since then can't be paired with them
DENSITY_IR_DIR    ?= $(SIGNOFF_OUT)/ir
DENSITY_DEF       ?= $(SIGNOFF_OUT)/layout/final.def
DENSITY_LEF       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
DENSITY_CELL_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
DENSITY_BUILD     := $(CHECKS_BUILD)/density
DENSITY_OPTIONS   := --def $(DENSITY_DEF) --lef $(DENSITY_LEF) $(addprefix --cell-lef ,$(DENSITY_CELL_LEFS))

.PHONY: check-current-density check-current-density-bad

check-current-density:
	mkdir -p $(DENSITY_BUILD)
	python3 scripts/current_density.py $(DENSITY_OPTIONS) --report $(DENSITY_BUILD)/current_density.rpt \
	  $(DENSITY_IR_DIR)

# The largest current of one net is scaled a hundredfold in the copy
check-current-density-bad:
	mkdir -p $(DENSITY_BUILD)
	python3 tests/scale_current.py $(DENSITY_IR_DIR) $(DENSITY_BUILD)/scaled
	if python3 scripts/current_density.py $(DENSITY_OPTIONS) --report $(DENSITY_BUILD)/scaled.rpt \
	     $(DENSITY_BUILD)/scaled; then \
	  echo "the current density check passed a scaled segment"; exit 1; \
	fi
	grep -q '^FAIL .* over ' $(DENSITY_BUILD)/scaled.rpt
