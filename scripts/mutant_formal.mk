# ============================================================================
# mutant_formal.mk - unit-level proofs of the mutant survivors
# ============================================================================

# Survivor patch and the unit miter that proves it
FORMAL_PROOFS    := cfg_apply_no_reset:decision generation_no_reset:generation
FORMAL_BAD       := load_nid_no_reset:decision
FORMAL_DIR       := build/formal_h
FORMAL_FILES     := $(wildcard tests/mutants/formal/*.sv tests/mutants/formal/*.sby)
FORMAL_TIMEOUT   ?= 1800

formal_name  = $(word 1,$(subst :, ,$(1)))
formal_unit  = $(word 2,$(subst :, ,$(1)))
formal_patch = $(firstword $(wildcard tests/mutants/$(1).patch tests/mutants/formal/$(1).patch))

.PHONY: mutant-formal mutant-formal-bad

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------

# rtl/ is never patched: each mutant gets its own copy
$(FORMAL_DIR)/%/rtl.stamp: $(wildcard tests/mutants/*.patch tests/mutants/formal/*.patch) $(wildcard rtl/*.sv)
	rm -rf $(FORMAL_DIR)/$*/rtl
	mkdir -p $(FORMAL_DIR)/$*
	cp -r rtl $(FORMAL_DIR)/$*/rtl
	patch -s -p1 -d $(FORMAL_DIR)/$* < $(call formal_patch,$*)
	touch $@

# ----------------------------------------------------------------------------
# Proof runs
# ----------------------------------------------------------------------------

# Each pair runs the unbounded task and a bounded check of the first steps.
# The status line of each task is kept, and the time of the whole run.
define formal_rules
$(FORMAL_DIR)/$(call formal_name,$(1)).status: $(FORMAL_DIR)/$(call formal_name,$(1))/rtl.stamp $(FORMAL_FILES)
	rm -f $$@
	for task in prove start; do \
	  start_time=$$$$(date +%s); \
	  MUTANT_COPY=$(FORMAL_DIR)/$(call formal_name,$(1)) timeout $(FORMAL_TIMEOUT) \
	    sby -f -d $(FORMAL_DIR)/$(call formal_name,$(1))/$$$$task tests/mutants/formal/$(call formal_unit,$(1)).sby $$$$task \
	    > $(FORMAL_DIR)/$(call formal_name,$(1))/$$$$task.log 2>&1; \
	  status=$$$$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(FORMAL_DIR)/$(call formal_name,$(1))/$$$$task.log || echo 'no status'); \
	  echo "$(call formal_name,$(1)) $$$$task $$$$status $$$$(( $$$$(date +%s) - start_time )) s" >> $$@; \
	done
endef

$(foreach pair,$(FORMAL_PROOFS) $(FORMAL_BAD),$(eval $(call formal_rules,$(pair))))

# Every task must end PASS
mutant-formal: $(foreach pair,$(FORMAL_PROOFS),$(FORMAL_DIR)/$(call formal_name,$(pair)).status)
	@cat $^
	@! grep -qv ' DONE (PASS, rc=0) ' $^

# The bad case must give a counterexample in the bounded task and must not
# pass the unbounded one, whose trace cannot be mapped back across tempor
mutant-formal-bad: $(foreach pair,$(FORMAL_BAD),$(FORMAL_DIR)/$(call formal_name,$(pair)).status)
	@cat $^
	@grep -q ' start DONE (FAIL, rc=2) ' $^
	@! grep -q ' prove DONE (PASS' $^
