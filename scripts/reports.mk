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
