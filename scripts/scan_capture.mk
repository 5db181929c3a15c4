# ==========================================================================
# scan_capture.mk - scan capture through the clock gates
# ==========================================================================

# The final netlist once there is one, else the stitched placed netlist
CAPTURE_NETLIST ?= $(firstword $(wildcard $(FINAL_DIR)/$(DESIGN).v) $(PLACE_DIR)/$(DESIGN)_placed.v)
CAPTURE_REPORT  ?= $(PLACE_DIR)/scan_chains.rpt
# Seed 2 opens lane 0's gate with its metric gate behind it, so the
# comparators that drive only that enable decide a captured bit
CAPTURE_SEED    ?= 2
CAPTURE_BUILD   := $(CHECKS_BUILD)/scan_capture
CAPTURE_LOG     := $(CAPTURE_BUILD)/scan_capture.log
CAPTURE_BAD_LOG := $(CAPTURE_BUILD)/scan_capture_scan_mode.log
CAPTURE_LINES   := '^(gates [0-9]+ closed|SCAN CAPTURE)'

.PHONY: check-scan-capture check-scan-capture-bad

# The cell list is made anew on every run, because the netlist variable can
# name another netlist from one call to the next
$(CAPTURE_BUILD)/scan_capture_cells.svh: $(CAPTURE_NETLIST) $(CAPTURE_REPORT) tests/scan_capture_cells.py FORCE
	mkdir -p $(CAPTURE_BUILD)
	python3 tests/scan_capture_cells.py $(CAPTURE_NETLIST) $(CAPTURE_REPORT) $@

check-scan-capture: $(CAPTURE_BUILD)/scan_capture_cells.svh
	$(call run_scan_capture,$(CAPTURE_NETLIST),$(CAPTURE_BUILD),$(CAPTURE_LOG),$(CAPTURE_SEED)); \
	  status=$$?; \
	  grep -E $(CAPTURE_LINES) $(CAPTURE_LOG); \
	  test $$status -eq 0 && grep -qx 'SCAN CAPTURE PASS' $(CAPTURE_LOG)

# Every gate's SCE goes back onto scan_mode in the copy, so every gate is
# open in capture, the cells behind closed gates take D and the run must fail
check-scan-capture-bad: $(CAPTURE_BUILD)/scan_capture_cells.svh
	python3 tests/gates_on_scan_mode.py $(CAPTURE_NETLIST) $(CAPTURE_BUILD)/gates_on_scan_mode.v
	if $(call run_scan_capture,$(CAPTURE_BUILD)/gates_on_scan_mode.v,$(CAPTURE_BUILD),$(CAPTURE_BAD_LOG),$(CAPTURE_SEED)); then \
	  echo "the scan capture passed gates held open by scan_mode"; exit 1; \
	fi
	grep -E $(CAPTURE_LINES) $(CAPTURE_BAD_LOG)
	grep -qx 'SCAN CAPTURE FAIL' $(CAPTURE_BAD_LOG)
	grep -q 'capture: .* expected .*(enable 0, ' $(CAPTURE_BAD_LOG)
