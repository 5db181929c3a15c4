# ==========================================================================
# eco_checks.mk - GDS comparison and spare checks of the revision
# ==========================================================================

ECO_REPORTS    ?= build/eco/reports
ECO_GDS_TESTS  ?= $(CONFIG_BUILD)/tests/eco_gds
KIT_LAYERS     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# ==========================================================================
# Layer-by-layer GDS comparison
# ==========================================================================
ECO_GDS_START  ?= $(FINAL_GDS)
ECO_GDS        ?= $(ECO_FINAL_DIR)/$(DESIGN).gds
ECO_GDS_REPORT ?= $(ECO_REPORTS)/gds_layers.rpt
ECO_GDS_LINES  := '^(Changed masks|Same area|PASS|FAIL|compare_gds_layers)'

# $(1): revised GDS, $(2): report
define compare_gds
$(PYTHON) scripts/compare_gds_layers.py --start $(ECO_GDS_START) --revised $(1) --top $(DESIGN) \
  --layers $(KIT_LAYERS) --report $(2)
endef

.PHONY: eco-compare-gds eco-compare-gds-bad
eco-compare-gds: $(ECO_GDS_START) $(ECO_GDS)
	mkdir -p $(dir $(ECO_GDS_REPORT))
	$(call compare_gds,$(ECO_GDS),$(ECO_GDS_REPORT)) > $(ECO_GDS_REPORT:.rpt=.log) 2>&1; \
	  status=$$?; \
	  grep -E $(ECO_GDS_LINES) $(ECO_GDS_REPORT:.rpt=.log); \
	  test $$status -eq 0

# One standard cell moved by 3 um must fail on the base layers. One shape
# added on Metal2 must pass, with Metal2 as the only changed mask.
eco-compare-gds-bad: $(ECO_GDS_START)
	mkdir -p $(ECO_GDS_TESTS)
	$(PYTHON) tests/gds_faults.py moved_cell $(ECO_GDS_START) $(ECO_GDS_TESTS)/moved_cell.gds --layers $(KIT_LAYERS)
	if $(call compare_gds,$(ECO_GDS_TESTS)/moved_cell.gds,$(ECO_GDS_TESTS)/moved_cell.rpt) \
	     > $(ECO_GDS_TESTS)/moved_cell.log 2>&1; then \
	  echo "the GDS comparison passed a moved cell"; exit 1; \
	fi
	grep -E $(ECO_GDS_LINES) $(ECO_GDS_TESTS)/moved_cell.log
	grep -qE '^FAIL +base layers .*Activ\.drawing' $(ECO_GDS_TESTS)/moved_cell.rpt
	$(PYTHON) tests/gds_faults.py metal2_shape $(ECO_GDS_START) $(ECO_GDS_TESTS)/metal2_shape.gds --layers $(KIT_LAYERS)
	$(call compare_gds,$(ECO_GDS_TESTS)/metal2_shape.gds,$(ECO_GDS_TESTS)/metal2_shape.rpt) \
	  > $(ECO_GDS_TESTS)/metal2_shape.log 2>&1 || { tail -5 $(ECO_GDS_TESTS)/metal2_shape.log; exit 1; }
	grep -E $(ECO_GDS_LINES) $(ECO_GDS_TESTS)/metal2_shape.log
	grep -qx 'Changed masks: Metal2' $(ECO_GDS_TESTS)/metal2_shape.rpt

# ==========================================================================
# Spare cells of the revision
# ==========================================================================
# The placement stage's list still gives every spare's place, since the
# revision moves no cell
ECO_SPARES_DEF    ?= $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_SPARES_USED   ?= $(ECO_FINAL_DIR)/spares_used.txt
ECO_SPARES_LIST   ?= $(PLACE_DIR)/spare_cells.txt
ECO_SPARES_REPORT ?= $(ECO_REPORTS)/check_spares.rpt
ECO_SPARES_TESTS  ?= $(CONFIG_BUILD)/tests/eco_spares

# $(1): spare use list, $(2): report
define check_spares_used
CHECK_STAGE=final CHECK_DEF=$(abspath $(ECO_SPARES_DEF)) CHECK_SPARES=$(abspath $(ECO_SPARES_LIST)) \
  CHECK_SPARES_USED=$(abspath $(1)) CHECK_REPORT=$(abspath $(2)) \
  $(call try_pnr,scripts/check_floorplan.tcl,$(2:.rpt=.log))
endef

ECO_SPARES_LINES := '^(PASS|FAIL) +(final utilization|spare|spares|flip-flops|registers|chain balance)'

.PHONY: eco-check-spares eco-check-spares-bad eco-check-spares-reconnected
eco-check-spares: $(ECO_SPARES_DEF) $(ECO_SPARES_USED) $(ECO_SPARES_LIST)
	mkdir -p $(dir $(ECO_SPARES_REPORT))
	$(call check_spares_used,$(ECO_SPARES_USED),$(ECO_SPARES_REPORT)); \
	  status=$$?; \
	  grep -E $(ECO_SPARES_LINES) $(ECO_SPARES_REPORT); \
	  grep '^FAIL' $(ECO_SPARES_REPORT); \
	  test $$status -eq 0

# $(1): fault, $(2): the check's items of which one must fail and name the
# spare that the faulty list gets wrong
define spare_use_fault
mkdir -p $(ECO_SPARES_TESTS)
python3 tests/spares_used_faults.py $(1) $(ECO_SPARES_USED) $(ECO_SPARES_TESTS)/$(1).txt \
  --spares $(ECO_SPARES_LIST) > $(ECO_SPARES_TESTS)/$(1).name
if $(call check_spares_used,$(ECO_SPARES_TESTS)/$(1).txt,$(ECO_SPARES_TESTS)/$(1).rpt); then \
  echo "the spare check passed the $(1) list"; exit 1; \
fi
grep '^FAIL' $(ECO_SPARES_TESTS)/$(1).rpt
grep -E '^FAIL +($(2)) ' $(ECO_SPARES_TESTS)/$(1).rpt | grep -qF "$$(cat $(ECO_SPARES_TESTS)/$(1).name)"
endef

# A spare in use left out of the list, and an idle spare put in. A tie
# cell left out is named where the spare that it feeds is still on it.
eco-check-spares-bad: $(ECO_SPARES_DEF) $(ECO_SPARES_USED) $(ECO_SPARES_LIST)
	$(call spare_use_fault,omitted,spare inputs tied|spare outputs open|spares in use)
	$(call spare_use_fault,unused,spares in use)

# The same targets on a copy of the final layout in which one
# spare gate and one spare flip-flop are taken into use
ECO_SPARES_COPY := $(ECO_SPARES_TESTS)/reconnected
eco-check-spares-reconnected: $(FINAL_DEF)
	mkdir -p $(ECO_SPARES_COPY)
	python3 tests/reconnect_spares.py $(FINAL_DEF) $(ECO_SPARES_COPY)/$(DESIGN).def $(ECO_SPARES_COPY)/spares_used.txt
	$(MAKE) --no-print-directory eco-check-spares eco-check-spares-bad ECO_SPARES_DEF=$(ECO_SPARES_COPY)/$(DESIGN).def \
	  ECO_SPARES_USED=$(ECO_SPARES_COPY)/spares_used.txt ECO_SPARES_REPORT=$(ECO_SPARES_COPY)/check_spares.rpt \
	  ECO_SPARES_TESTS=$(ECO_SPARES_COPY)
