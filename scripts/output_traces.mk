# ==========================================================================
# output_traces.mk - port traces against release 1.3, by run and grade
# ==========================================================================

TRACE_BUILD     ?= build/traces
TRACE_JOBS      ?= 4
TRACE_REFERENCE := tests/cases/output_traces/release_1_3
TRACE_BAD_PATCH := tests/cases/output_traces/result_entry_gate.patch
TRACE_RUN       := TRACE_JOBS=$(TRACE_JOBS) TRACE_SIMULATOR="$(SIM_BOUND_VERSION)" scripts/output_traces.sh

# RTL files of a folder in the simulator's order: the package, the units,
# then the top
trace_rtl = $(1)/sync_refiner_pkg.sv \
            $$(ls $(1)/*.sv | grep -v -e '/sync_refiner_pkg.sv$$' -e '/sync_refiner.sv$$' | sort) \
            $(1)/sync_refiner.sv

# Release 1.3 is the release commit's rtl/ with its weak-step patch
RELEASE_COMMIT  := 1feb00bc48143b5bd45a5dc7efc5d4c352b4ce5d
RELEASE_SOURCES := $(TRACE_BUILD)/release_1_3/sources

.PHONY: output-traces check-outputs check-outputs-bad

# ==========================================================================
# Reference traces of release 1.3
# ==========================================================================
# The locked testbench and model are release 1.3's, so the release's own
# patched copies must equal tb/ and model/ before they run its RTL

output-traces:
	rm -rf $(RELEASE_SOURCES)
	mkdir -p $(RELEASE_SOURCES)
	git archive $(RELEASE_COMMIT) rtl model tb eco/rtl.patch eco/model.patch eco/tb.patch | tar -x -C $(RELEASE_SOURCES)
	for part in rtl model tb; do \
	  patch -s -p1 --no-backup-if-mismatch -d $(RELEASE_SOURCES) < $(RELEASE_SOURCES)/eco/$$part.patch || exit 1; \
	done
	diff -r $(RELEASE_SOURCES)/tb tb
	diff -r $(RELEASE_SOURCES)/model model
	$(call sim_bench_bound,$(TRACE_BUILD)/release_1_3/bench,$(call trace_rtl,$(RELEASE_SOURCES)/rtl),tests/output_recorder.sv)
	$(TRACE_RUN) $(TRACE_BUILD)/release_1_3/bench/bench $(TRACE_REFERENCE) $(TRACE_BUILD)/release_1_3 \
	  "release 1.3 (commit $(RELEASE_COMMIT), rtl/ with eco/rtl.patch)"

# ==========================================================================
# Head against release 1.3
# ==========================================================================

# $(2): build folder with the bench built, $(3): RTL name, $(4): options of
# the comparison. The traces are compared even when a run fails, so that
# the first difference is named.
define check_traces
status=0; \
$(TRACE_RUN) $(2)/bench/bench $(2)/traces $(2) "$(3)" || status=1; \
python3 scripts/compare_traces.py $(TRACE_REFERENCE) $(2)/traces $(4) | tee $(2)/compare.log; \
test $${PIPESTATUS[0]} -eq 0 || status=1; \
exit $$status
endef

# The locked bench's runs, on which release 3.0 changes only the overrun
# records listed in the changes file, each from its first difference on
TRACE_CHANGES := tests/cases/output_traces/changes.txt

check-outputs:
	$(call sim_bench_bound,$(TRACE_BUILD)/head/bench,$(call trace_rtl,rtl),tests/output_recorder.sv)
	$(call check_traces,rtl,$(TRACE_BUILD)/head,rtl/ at commit $$(git rev-parse HEAD),--changes $(TRACE_CHANGES))

# ==========================================================================
# Bad case
# ==========================================================================
# The result stream's entries load with the tail pointer's term inverted,
# so a record queued behind a stalled output leaves with a stale entry

check-outputs-bad:
	rm -rf $(TRACE_BUILD)/bad
	mkdir -p $(TRACE_BUILD)/bad
	cp -r rtl $(TRACE_BUILD)/bad/rtl
	patch -s -p1 -d $(TRACE_BUILD)/bad < $(TRACE_BAD_PATCH)
	$(call sim_bench_bound,$(TRACE_BUILD)/bad/bench,$(call trace_rtl,$(TRACE_BUILD)/bad/rtl),tests/output_recorder.sv)
	if ( $(call check_traces,$(TRACE_BUILD)/bad/rtl,$(TRACE_BUILD)/bad,rtl/ with $(TRACE_BAD_PATCH),--changes $(TRACE_CHANGES)) ) \
	     > $(TRACE_BUILD)/bad/check.log 2>&1; then \
	  echo "the output comparison passed a changed gate enable"; exit 1; \
	fi
	grep -E '^(FAIL|OUTPUT TRACES)|did not end' $(TRACE_BUILD)/bad/check.log
	grep -q '^FAIL .*differs at cycle' $(TRACE_BUILD)/bad/compare.log
