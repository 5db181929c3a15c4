# ==========================================================================
# checks.mk - scan shift and clock tree checks
# ==========================================================================

include tools/checks.mk

CHECKS_BUILD ?= build/checks
SIGNOFF_OUT  ?= build/signoff/full

.PHONY: own-checks
own-checks: check-scan-shift check-clocks

# ==========================================================================
# Scan shift through every chain
# ==========================================================================
# The final netlist once there is one, else the stitched placed netlist
SCAN_NETLIST ?= $(firstword $(wildcard build/final/sync_refiner.v) build/place/sync_refiner_placed.v)
SCAN_REPORT  ?= build/place/scan_chains.rpt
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
# Clock insertion delay and skew
# ==========================================================================
# The final layout once there is one; a sign-off run's parasitics folder as
# CLOCK_SPEF_DIR gives its corner RC instead of nominal extraction
CLOCK_DEF      ?= $(firstword $(wildcard build/final/sync_refiner.def) build/place/sync_refiner_routed.def)
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS  := slow fast typical
CLOCK_BUILD    := $(CHECKS_BUILD)/clocks
CLOCK_CHECKS   := $(addprefix check-clocks-,$(CLOCK_CORNERS))

# Parasitics of the layout itself for the delayed copy, whose added
# buffers are unrouted and can't be extracted
CLOCK_BAD_SPEF_DIR := $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR),$(CLOCK_BUILD))

.PHONY: check-clocks check-clocks-bad $(CLOCK_CHECKS)
check-clocks: $(CLOCK_CHECKS)

$(CLOCK_CHECKS): check-clocks-%:
	mkdir -p $(CLOCK_BUILD)
	CLOCK_CORNER=$* CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SPEF_DIR=$(if $(CLOCK_SPEF_DIR),$(abspath $(CLOCK_SPEF_DIR))) \
	  CLOCK_REPORT=$(abspath $(CLOCK_BUILD))/clocks_$*.rpt \
	  $(call run_pnr,scripts/clock_report.tcl,$(CLOCK_BUILD)/clocks_$*.log)
	cat $(CLOCK_BUILD)/clocks_$*.rpt

# One register gets a chain of buffers in front of its clock pin
check-clocks-bad: check-clocks-slow
	DELAY_DEF_IN=$(abspath $(CLOCK_DEF)) DELAY_DEF_OUT=$(abspath $(CLOCK_BUILD))/delayed_sink.def \
	  $(call run_pnr,tests/delay_clock_sink.tcl,$(CLOCK_BUILD)/delayed_sink.log)
	if CLOCK_CORNER=slow CLOCK_DEF=$(abspath $(CLOCK_BUILD))/delayed_sink.def \
	   CLOCK_SPEF_DIR=$(abspath $(CLOCK_BAD_SPEF_DIR)) CLOCK_REPORT=$(abspath $(CLOCK_BUILD))/delayed_sink.rpt \
	   $(call try_pnr,scripts/clock_report.tcl,$(CLOCK_BUILD)/delayed_sink_report.log); then \
	  echo "the clock report passed a delayed sink"; exit 1; \
	fi
	cat $(CLOCK_BUILD)/delayed_sink.rpt
	grep -q '^FAIL clk' $(CLOCK_BUILD)/delayed_sink.rpt
