# ============================================================================
# overrun_formal.mk - overrun fix proofs on the decision unit
# ============================================================================

OVERRUN_FORMAL_DIR     := build/overrun_formal
OVERRUN_FORMAL_TIMEOUT ?= 3600
OVERRUN_FORMAL_PATCH   := tests/formal/overrun/free_counts.patch
OVERRUN_FORMAL_FAULT   := tests/formal/overrun/first_take_kept.patch
OVERRUN_FORMAL_FILES   := $(wildcard tests/formal/overrun/*.sv tests/formal/overrun/*.sby) \
                          tests/mutants/formal/sg13g2_slgcp_1.sv tests/mutants/formal/sram_macro_box.sv
OVERRUN_FORMAL_PROOFS  := finish record facts
OVERRUN_FORMAL_REACH   := reach
OVERRUN_FORMAL_BAD     := release_finish release_record
OVERRUN_FORMAL_PLANTED := fault_facts

.PHONY: overrun-formal overrun-formal-bad

# ----------------------------------------------------------------------------
# Model copies of the RTL
# ----------------------------------------------------------------------------

# The revised RTL comes from the change's own patched copy. The release
# copy is the same with release 2.0's decision unit put back.
$(OVERRUN_FORMAL_DIR)/fix/rtl.stamp: $(ECO_STAMP) $(OVERRUN_FORMAL_PATCH)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(OVERRUN_FORMAL_PATCH)
	touch $@

$(OVERRUN_FORMAL_DIR)/release/rtl.stamp: $(ECO_STAMP) rtl/decision_unit.sv $(OVERRUN_FORMAL_PATCH)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/rtl
	cp rtl/decision_unit.sv $(@D)/rtl/decision_unit.sv
	patch -s -p1 -d $(@D) < $(OVERRUN_FORMAL_PATCH)
	touch $@

# The facts hold on release 2.0 as well, so their bad case is a planted
# fault on the revised copy
$(OVERRUN_FORMAL_DIR)/fault/rtl.stamp: $(OVERRUN_FORMAL_DIR)/fix/rtl.stamp $(OVERRUN_FORMAL_FAULT)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(OVERRUN_FORMAL_DIR)/fix/rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(OVERRUN_FORMAL_FAULT)
	touch $@

# ----------------------------------------------------------------------------
# Proof tasks
# ----------------------------------------------------------------------------

# One status line a task: its result, the first failed assertion with its
# step, and the wall time. A task killed at the limit gives no status.
define overrun_formal_task
$(OVERRUN_FORMAL_DIR)/$(1).status: $(OVERRUN_FORMAL_DIR)/$(2)/rtl.stamp $(OVERRUN_FORMAL_FILES)
	rm -f $$@
	start_time=$$$$(date +%s); \
	OVERRUN_COPY=$(OVERRUN_FORMAL_DIR)/$(2) timeout $(OVERRUN_FORMAL_TIMEOUT) \
	  sby -f -d $(OVERRUN_FORMAL_DIR)/$(1) tests/formal/overrun/overrun.sby $(1) > $(OVERRUN_FORMAL_DIR)/$(1).log 2>&1; \
	status=$$$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(OVERRUN_FORMAL_DIR)/$(1).log || echo 'no status'); \
	failed=$$$$(grep -o 'failed assertion .* step [0-9]*' $(OVERRUN_FORMAL_DIR)/$(1).log | sed 's/failed assertion [^ ]* at //' | head -n 1); \
	echo "$(1) $$$$status $$$$(( $$$$(date +%s) - start_time )) s $$$$failed" > $$@
endef

$(foreach task,$(OVERRUN_FORMAL_PROOFS) $(OVERRUN_FORMAL_REACH),$(eval $(call overrun_formal_task,$(task),fix)))
$(foreach task,$(OVERRUN_FORMAL_BAD),$(eval $(call overrun_formal_task,$(task),release)))
$(foreach task,$(OVERRUN_FORMAL_PLANTED),$(eval $(call overrun_formal_task,$(task),fault)))

# Every proof must end PASS, and the reach task must fail with the trace
# that reaches its cases. Each task takes one core, so run with -j4 at most.
overrun-formal: $(foreach task,$(OVERRUN_FORMAL_PROOFS) $(OVERRUN_FORMAL_REACH),$(OVERRUN_FORMAL_DIR)/$(task).status)
	@cat $^
	@for task in $(OVERRUN_FORMAL_PROOFS); do \
	  grep -q ' DONE (PASS, rc=0) ' $(OVERRUN_FORMAL_DIR)/$$task.status || exit 1; \
	done
	@for task in $(OVERRUN_FORMAL_REACH); do \
	  grep -q ' DONE (FAIL, rc=2) ' $(OVERRUN_FORMAL_DIR)/$$task.status || exit 1; \
	  test -s $(OVERRUN_FORMAL_DIR)/$$task/engine_0/trace.vcd || exit 1; \
	done

# Release 2.0's decision unit must fail both bounded tasks with a trace,
# and the planted fault the facts task
overrun-formal-bad: $(foreach task,$(OVERRUN_FORMAL_BAD) $(OVERRUN_FORMAL_PLANTED),$(OVERRUN_FORMAL_DIR)/$(task).status)
	@cat $^
	@for task in $(OVERRUN_FORMAL_BAD) $(OVERRUN_FORMAL_PLANTED); do \
	  grep -q ' DONE (FAIL, rc=2) ' $(OVERRUN_FORMAL_DIR)/$$task.status || exit 1; \
	  test -s $(OVERRUN_FORMAL_DIR)/$$task/engine_0/trace.vcd || exit 1; \
	done
