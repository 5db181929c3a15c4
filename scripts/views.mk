# ==========================================================================
# views.mk - hand-off views of the final layout
# ==========================================================================

# The final stage's layout by default; VIEWS_FINAL names another folder
VIEWS_FINAL   ?= $(FINAL_DIR)
VIEWS_DEF     ?= $(VIEWS_FINAL)/$(DESIGN).def
VIEWS_GDS     ?= $(VIEWS_FINAL)/$(DESIGN).gds
VIEWS_NETLIST ?= $(VIEWS_FINAL)/$(DESIGN).v
VIEWS_DIR     ?= build/views

VIEWS_CORNERS := slow fast typical
VIEWS_MODES   := func shift
VIEWS_TECH    := $(KIT_PLATFORM)/lef/sg13g2_tech.lef

VIEWS_LEF     := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_SPEFS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDCS    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_COMPARE := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/compare_$(corner).rpt)
VIEWS_MODEL_SDC := $(VIEWS_DIR)/$(DESIGN)_func_model.sdc
VIEWS_FILES   := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_supply.v \
                 $(VIEWS_LEF) $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SDCS)

VIEWS_ENV := VIEWS_DEF=$(abspath $(VIEWS_DEF)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

# Extraction, the resolved constraints and their checks run in the timer
# that sign-off runs, because the layout tool's own extraction put the
# median net's capacitance 4% above sign-off's on this layout
VIEWS_TIMER ?= openroad

# $(1): Tcl script, $(2): log file
define run_timer
$(VIEWS_TIMER) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# --------------------------------------------------------------------------
# Content stamp
# --------------------------------------------------------------------------
# The layout is hashed but never remade from here, so that views of a given
# folder can't start the layout stages; make final builds it
VIEWS_LAYOUT := $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_NETLIST)
VIEWS_INPUTS := $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc flow/lib.tcl $(FLOW_DIR)/setup.tcl \
                $(wildcard $(FLOW_DIR)/views*.tcl) scripts/compare_model.tcl scripts/compare_model.py

$(VIEWS_DIR)/views.stamp: $(VIEWS_INPUTS) FORCE
	@for file in $(VIEWS_LAYOUT); do test -f $$file || { echo "$$file is missing: make final gds"; exit 1; }; done
	$(call stamp,$(VIEWS_LAYOUT) $(VIEWS_INPUTS))

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
.PHONY: views views-commit check-abstract check-abstract-bad check-views-repeat
views: $(VIEWS_FILES) $(VIEWS_COMPARE) check-abstract
	@ls -l $(VIEWS_FILES)
	@for report in $(VIEWS_COMPARE); do sed -n 1,8p $$report; done

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/views.stamp
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/views.stamp
	cp $(VIEWS_NETLIST) $@

$(VIEWS_LEF) $(VIEWS_DIR)/$(DESIGN)_supply.v $(VIEWS_DIR)/$(DESIGN)_unmodified.lef &: $(VIEWS_DIR)/views.stamp
	$(VIEWS_ENV) $(call run_pnr,$(FLOW_DIR)/views_abstract.tcl,$(VIEWS_DIR)/abstract.log)
	grep -E '^(reserved channels|obstructions on)' $(VIEWS_DIR)/abstract.log

$(VIEWS_SPEFS): $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DIR)/views.stamp
	VIEWS_CORNER=$* $(VIEWS_ENV) $(call run_timer,$(FLOW_DIR)/views_parasitics.tcl,$(VIEWS_DIR)/parasitics_$*.log)

# The driving cell would be counted into every arc, and the derates would
# be paid twice once the chip derates the model's arcs
$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/views.stamp
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $(FUNC_SDC) > $@
	! grep -n -e 'set_driving_cell' -e 'set_timing_derate' $@

# One corner a session: with several loaded, the fast model would take the
# slow corner's clock-to-output
$(VIEWS_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_MODEL_SDC)
	VIEWS_CORNER=$* $(VIEWS_ENV) $(call run_pnr,$(FLOW_DIR)/views_model.tcl,$(VIEWS_DIR)/model_$*.log)

# $(1): mode, $(2): written SDC; fails on any message while it is read
define read_alone
VIEWS_MODE=$(1) VIEWS_SDC=$(abspath $(2)) $(VIEWS_ENV) \
  $(VIEWS_TIMER) -no_splash -threads $(PNR_THREADS) -exit $(FLOW_DIR)/views_sdc_read.tcl > $(2).log 2>&1 && \
  sed -n '/^VIEWS READ SDC BEGIN/,/^VIEWS READ SDC END/p' $(2).log > $(2).messages && \
  grep -qx 'VIEWS READ SDC END' $(2).messages && ! grep -v '^VIEWS READ SDC' $(2).messages
endef

# The resolved constraints must read alone without a message and give the
# slack of the committed ones
$(VIEWS_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	VIEWS_MODE=$* $(VIEWS_ENV) $(call run_timer,$(FLOW_DIR)/views_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log)
	$(call read_alone,$*,$@) || { echo "$@ does not read cleanly alone"; tail -5 $@.log; rm -f $@; exit 1; }
	diff $(VIEWS_DIR)/$(DESIGN)_$*_slack.txt $(VIEWS_DIR)/$(DESIGN)_$*_slack_read.txt || { rm -f $@; exit 1; }
	cat $(VIEWS_DIR)/$(DESIGN)_$*_slack_read.txt

# A written file that still names a register of another layout must fail
.PHONY: check-sdc-bad
check-sdc-bad: $(VIEWS_DIR)/$(DESIGN)_func.sdc
	mkdir -p $(VIEWS_BAD)
	cp $< $(VIEWS_BAD)/$(DESIGN)_func.sdc
	echo 'set_false_path -hold -to [get_pins {u_retired_block.stage_first/D}]' >> $(VIEWS_BAD)/$(DESIGN)_func.sdc
	if $(call read_alone,func,$(VIEWS_BAD)/$(DESIGN)_func.sdc); then \
	  echo "the read check passed a constraint that matches nothing"; exit 1; \
	fi
	grep -h 'u_retired_block' $(VIEWS_BAD)/$(DESIGN)_func.sdc.messages $(VIEWS_BAD)/$(DESIGN)_func.sdc.log | head -3

# --------------------------------------------------------------------------
# Model against flat timing
# --------------------------------------------------------------------------
$(VIEWS_COMPARE): $(VIEWS_DIR)/compare_%.rpt: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_LEF)
	COMPARE_SIDE=flat COMPARE_TABLE=$(abspath $(VIEWS_DIR))/compare_$*_flat.txt VIEWS_CORNER=$* $(VIEWS_ENV) \
	  $(call run_timer,scripts/compare_model.tcl,$(VIEWS_DIR)/compare_$*_flat.log)
	COMPARE_SIDE=model COMPARE_TABLE=$(abspath $(VIEWS_DIR))/compare_$*_model.txt VIEWS_CORNER=$* $(VIEWS_ENV) \
	  $(call run_timer,scripts/compare_model.tcl,$(VIEWS_DIR)/compare_$*_model.log)
	python3 scripts/compare_model.py --corner $* --flat $(VIEWS_DIR)/compare_$*_flat.txt \
	  --model $(VIEWS_DIR)/compare_$*_model.txt --report $@

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
define check_abstract
python3 scripts/check_abstract.py --lef $(1) --def $(VIEWS_DEF) --tech-lef $(VIEWS_TECH) --setup $(FLOW_DIR)/setup.tcl
endef

check-abstract: $(VIEWS_LEF)
	$(call check_abstract,$(VIEWS_LEF))

# The writer's own abstract covers Metal5 whole, and each faulty copy of
# the good one breaks one rule; every one must fail with its own line
VIEWS_BAD := $(VIEWS_DIR)/bad
VIEWS_BAD_CASES := wrong_side:'rst_n does not reach the left edge' chip_layer:'1 shapes on TopMetal2' \
                   size:'^FAIL size'

check-abstract-bad: $(VIEWS_LEF) $(VIEWS_DIR)/$(DESIGN)_unmodified.lef
	mkdir -p $(VIEWS_BAD)
	if $(call check_abstract,$(VIEWS_DIR)/$(DESIGN)_unmodified.lef) > $(VIEWS_BAD)/unmodified.rpt; then \
	  echo "check_abstract passed the unmodified abstract"; exit 1; \
	fi
	grep -E '^FAIL 0 of [0-9]+ reserved' $(VIEWS_BAD)/unmodified.rpt
	@set -e; for entry in $(VIEWS_BAD_CASES); do \
	  case=$${entry%%:*}; pattern=$${entry#*:}; \
	  python3 tests/bad_abstract.py $$case $(VIEWS_LEF) $(VIEWS_BAD)/$$case.lef; \
	  if $(call check_abstract,$(VIEWS_BAD)/$$case.lef) > $(VIEWS_BAD)/$$case.rpt; then \
	    echo "check_abstract passed the case $$case"; exit 1; \
	  fi; \
	  grep -E "$$pattern" $(VIEWS_BAD)/$$case.rpt || { echo "the case $$case failed for another reason"; exit 1; }; \
	done

# A second build from the same layout must give the same LEF and Liberty
check-views-repeat: $(VIEWS_LEF) $(VIEWS_LIBS)
	rm -rf $(VIEWS_DIR)/repeat
	$(MAKE) VIEWS_DIR=$(VIEWS_DIR)/repeat $(patsubst $(VIEWS_DIR)/%,$(VIEWS_DIR)/repeat/%,$(VIEWS_LEF) $(VIEWS_LIBS))
	for file in $(notdir $(VIEWS_LEF) $(VIEWS_LIBS)); do \
	  cmp $(VIEWS_DIR)/$$file $(VIEWS_DIR)/repeat/$$file || exit 1; \
	  echo "$$file: identical, $$(sha256sum < $(VIEWS_DIR)/$$file | cut -c1-16)"; \
	done

# The abstract and the models are committed; sign-off compares them
views-commit: $(VIEWS_LEF) $(VIEWS_LIBS) check-abstract
	mkdir -p views
	cp $(VIEWS_LEF) $(VIEWS_LIBS) views/
