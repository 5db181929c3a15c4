# ==========================================================================
# reports.mk - worst paths and the placed picture
# ==========================================================================

REPORTS_BUILD   ?= build/reports
REPORT_THREADS  ?= 4
REPORT_OPENROAD := openroad -no_splash -threads $(REPORT_THREADS)

# ==========================================================================
# Worst paths
# ==========================================================================
# A sign-off run's layout with its own parasitics, one corner a session
PATHS_SIGNOFF  ?= build/signoff/full
PATHS_DEF      ?= $(PATHS_SIGNOFF)/layout/final.def
PATHS_SPEF_DIR ?= $(PATHS_SIGNOFF)/parasitics
PATHS_DOC      ?= runs/worst_paths.rst
PATHS_BUILD    := $(REPORTS_BUILD)/paths
PATHS_SETTINGS := PATHS_BUILD=$(PATHS_BUILD) PATHS_DEF=$(PATHS_DEF) PATHS_SPEF_DIR=$(PATHS_SPEF_DIR)

# $(1): settings, $(2): log; the log's tail is shown when the session fails
define run_paths
$(1) $(REPORT_OPENROAD) -exit scripts/path_report.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: path-report path-report-bad

path-report:
	mkdir -p $(PATHS_BUILD)
	rm -f $(PATHS_BUILD)/worst_paths_setup.rst $(PATHS_BUILD)/worst_paths_hold.rst
	$(call run_paths,PATHS_STEP=setup $(PATHS_SETTINGS),$(PATHS_BUILD)/setup.log)
	$(call run_paths,PATHS_STEP=hold $(PATHS_SETTINGS),$(PATHS_BUILD)/hold.log)
	$(call run_paths,PATHS_STEP=document PATHS_BUILD=$(PATHS_BUILD) PATHS_DOC=$(PATHS_DOC),$(PATHS_BUILD)/document.log)
	grep -h -A6 '^wrote .*worst_paths_\(setup\|hold\)' $(PATHS_BUILD)/setup.log $(PATHS_BUILD)/hold.log

# A parasitics folder without the slow corner's SPEF must stop the report
path-report-bad:
	mkdir -p $(PATHS_BUILD)/no_spef
	if PATHS_STEP=setup PATHS_BUILD=$(PATHS_BUILD)/no_spef PATHS_DEF=$(PATHS_DEF) PATHS_SPEF_DIR=$(PATHS_BUILD)/no_spef \
	   $(REPORT_OPENROAD) -exit scripts/path_report.tcl > $(PATHS_BUILD)/no_spef.log 2>&1; then \
	  echo "the path report ran without parasitics"; exit 1; \
	fi
	grep -m1 'FLOW FAIL: expected one slow_\*.spef' $(PATHS_BUILD)/no_spef.log

# ==========================================================================
# Slack by path class
# ==========================================================================
# A sign-off run's layout and parasitics under one speed grade's
# constraints: setup at slow, hold at fast, with the bank clock offsets
CLASSES_SIGNOFF ?= build/signoff/full_130
CLASSES_GRADE   ?= 130
CLASSES_BUILD   := $(REPORTS_BUILD)/classes_$(CLASSES_GRADE)
CLASSES_SDC     := $(abspath constraints/$(DESIGN)_grade_$(CLASSES_GRADE).sdc $(FUNC_SDC))

.PHONY: path-classes
path-classes:
	mkdir -p $(CLASSES_BUILD)
	for corner in slow fast; do \
	  FLOW_SDC="$(CLASSES_SDC)" CLASSES_CORNER=$$corner CLASSES_DEF=$(CLASSES_SIGNOFF)/layout/final.def \
	  CLASSES_SPEF_DIR=$(CLASSES_SIGNOFF)/parasitics CLASSES_REPORT=$(CLASSES_BUILD)/$$corner.rpt \
	  $(REPORT_OPENROAD) -exit scripts/path_classes.tcl > $(CLASSES_BUILD)/$$corner.log 2>&1 \
	  || { tail -20 $(CLASSES_BUILD)/$$corner.log; exit 1; }; \
	done
	cat $(CLASSES_BUILD)/slow.rpt $(CLASSES_BUILD)/fast.rpt

# ==========================================================================
# Placed picture
# ==========================================================================
# The tree's buffers show the clk trunk, which the placed layout lacks
PICTURE_PLACED_DEF ?= $(or $(CTS_DEF),build/place/sync_refiner_cts.def)
PICTURE_PLACED_PNG ?= $(REPORTS_BUILD)/placed.png
PICTURE_BUILD      := $(REPORTS_BUILD)/picture
PICTURE_UNITS_DB   := $(PICTURE_BUILD)/placed_units.odb

# $(1): DEF, $(2): picture, $(3): log folder. The session with the GUI
# exits with 0 whatever the script's own exit code, so its failure is read
# from the log and the missing picture; its time limit guards against a
# session that waits for input.
define picture_placed
rm -f $(PICTURE_UNITS_DB) $(2)
PICTURE_DEF=$(1) PICTURE_UNITS_DB=$(PICTURE_UNITS_DB) \
  $(REPORT_OPENROAD) -exit scripts/picture_placed.tcl > $(3)/units.log 2>&1 \
  || { tail -20 $(3)/units.log; exit 1; }
PICTURE_UNITS_DB=$(PICTURE_UNITS_DB) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
  timeout 600 $(REPORT_OPENROAD) -gui scripts/picture_placed.tcl > $(3)/picture.log 2>&1 \
  && test -s $(2) && ! grep -q '^picture_placed:' $(3)/picture.log \
  || { tail -20 $(3)/picture.log; exit 1; }
endef

.PHONY: picture-placed picture-placed-bad

picture-placed:
	mkdir -p $(PICTURE_BUILD)
	$(call picture_placed,$(PICTURE_PLACED_DEF),$(PICTURE_PLACED_PNG),$(PICTURE_BUILD))
	grep -h 'cells\|trunk level' $(PICTURE_BUILD)/units.log $(PICTURE_BUILD)/picture.log

# A missing layout must stop the picture
picture-placed-bad:
	mkdir -p $(PICTURE_BUILD)/missing
	if PICTURE_DEF=$(PICTURE_BUILD)/missing/none.def PICTURE_UNITS_DB=$(PICTURE_BUILD)/missing/units.odb \
	   $(REPORT_OPENROAD) -exit scripts/picture_placed.tcl > $(PICTURE_BUILD)/missing/units.log 2>&1; then \
	  echo "the picture was started without a layout"; exit 1; \
	fi
	grep -m1 "FLOW FAIL: placed DEF .* not found" $(PICTURE_BUILD)/missing/units.log
