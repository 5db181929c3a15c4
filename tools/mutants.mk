# ============================================================================
# mutants.mk - equivalence proofs of mutants no test can catch
# ============================================================================

# Mutants whose netlist must prove equal to the RTL, and one that the
# testbench catches, whose proof must fail
MUTANT_PROOFS := cfg_apply_no_reset generation_no_reset lane1_idle_wait_wraps
MUTANT_CAUGHT := ring_set0_no_reset

MUTANT_DIR    ?= build/mut_h
MUTANT_RTL     = rtl/sync_refiner_pkg.sv $(filter-out rtl/sync_refiner_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.SECONDARY: $(foreach mutant,$(MUTANT_PROOFS) $(MUTANT_CAUGHT),$(MUTANT_DIR)/$(mutant)/rtl.stamp \
              $(MUTANT_DIR)/$(mutant)/synth/sync_refiner.v)

.PHONY: mutant-proofs mutant-proof-caught

# ----------------------------------------------------------------------------
# Mutated copy of the RTL and its synthesis
# ----------------------------------------------------------------------------

# rtl/ is never patched: each mutant gets its own copy
$(MUTANT_DIR)/%/rtl.stamp: tests/mutants/%.patch $(MUTANT_RTL)
	rm -rf $(MUTANT_DIR)/$*/rtl
	mkdir -p $(MUTANT_DIR)/$*
	cp -r rtl $(MUTANT_DIR)/$*/rtl
	patch -s -p1 -d $(MUTANT_DIR)/$* < tests/mutants/$*.patch
	touch $@

$(MUTANT_DIR)/%/synth/sync_refiner.v: $(MUTANT_DIR)/%/rtl.stamp tools/synth.tcl $(SYNTH_SDC)
	rm -rf $(MUTANT_DIR)/$*/synth
	mkdir -p $(MUTANT_DIR)/$*/synth
	gatesyn tools/synth.tcl out $(MUTANT_DIR)/$*/synth sdc "$(SYNTH_SDC)" platform $(SYNTH_PLATFORM) memory $(SYNTH_SRAM_DIR) \
	  rtl "$(patsubst rtl/%,$(MUTANT_DIR)/$*/rtl/%,$(MUTANT_RTL))" > $(MUTANT_DIR)/$*/synth/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/$*/synth/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Proof against the unmutated RTL
# ----------------------------------------------------------------------------

MUTANT_BUDGET ?= 3600

# Behaviour is defined from reset, and a mutant that drops a reset differs
# only before one, so both resets are held for five ticks, the ring domain's
# minimum. The template's constants line carries the two keys.
MUTANT_RESET  := reset: {rst_n: 0, ring_rst_n: 0}\nreset_cycles: 5

# The checker wants a real folder; the reference is written from rtl/, so
# the golden is the design itself
mutant_eq_dir   = $(realpath $(MUTANT_DIR))/eq/$(1)
mutant_exit     = $$(grep -o '"exit_code": *[0-9]*' $(call mutant_eq_dir,$(1))/report.json 2>/dev/null | grep -o '[0-9]*$$' || echo none)
mutant_verdict  = $$(grep -ho 'Verdict: [A-Z -]*' $(call mutant_eq_dir,$(1))/eqcheck.out 2>/dev/null || echo 'no verdict')

# The sub-make's own status is kept only as a record, and the checker's
# exit code is read from its report
$(MUTANT_DIR)/%.proof: $(MUTANT_DIR)/%/synth/sync_refiner.v $(MUTANT_RTL) tools/eqcheck_job.yaml.in
	-$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(MUTANT_DIR)/$*/synth/sync_refiner.v EQ_SCAN=0 \
	  EQ_HINTS=$(MUTANT_DIR)/$*/synth/stages EQ_DIR=$(call mutant_eq_dir,$*) EQ_BUDGET=$(MUTANT_BUDGET) \
	  EQ_CONSTANTS='$(MUTANT_RESET)'
	echo "$*" "$(call mutant_exit,$*)" "$(call mutant_verdict,$*)" > $@

# Every proof must end equivalent, exit 0; an undecided one (2) fails
mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),$(MUTANT_DIR)/$(mutant).proof)
	@cat $^
	@! grep -qv '^[a-z0-9_]* 0 ' $^

# The caught mutant must be found different (1), not merely left undecided
mutant-proof-caught: $(MUTANT_DIR)/$(MUTANT_CAUGHT).proof
	@cat $<
	@grep -q '^[a-z0-9_]* 1 ' $<
