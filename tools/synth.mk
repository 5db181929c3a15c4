# ============================================================================
# synth.mk - synthesis and equivalence targets for sync_refiner
# ============================================================================

SYNTH_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
SYNTH_SRAM_DIR ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram
SYNTH_MACRO    := RM_IHPSG13_1P_512x32_c2_bm_bist
SYNTH_LIBERTY  := $(SYNTH_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(SYNTH_SRAM_DIR)/lib/$(SYNTH_MACRO)_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_PACKAGE := rtl/sync_refiner_pkg.sv
SYNTH_RTL     ?= $(SYNTH_PACKAGE) $(filter-out $(SYNTH_PACKAGE),$(sort $(wildcard rtl/*.sv)))

SYNTH_DIR     ?= build/synth
# The release's constraints: the 115 MHz grade's period, then mode func
SYNTH_SDC     ?= constraints/sync_refiner_grade_115.sdc constraints/sync_refiner_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/sync_refiner.v
SYNTH_UNITS   := $(SYNTH_DIR)/cells_by_unit.txt
SYNTH_STAGES  := $(SYNTH_DIR)/stages
SYNTH_LOG     := $(SYNTH_DIR)/synth.log

# LANES of the top: empty keeps the package's value
SYNTH_LANES   ?=

# More words for the script, such as: effort high
SYNTH_OPTIONS ?=

# $(1): output folder, $(2): LANES or empty
define run_synthesis
rm -rf $(1)/stages
mkdir -p $(1)
gatesyn tools/synth.tcl out $(1) sdc "$(SYNTH_SDC)" platform $(SYNTH_PLATFORM) memory $(SYNTH_SRAM_DIR) \
  $(if $(2),lanes $(2)) $(SYNTH_OPTIONS) rtl "$(SYNTH_RTL)" > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]|ERROR' $(1)/synth.log || true
! grep -E 'SDC-00[0-9]\] [^ ]*constraints' $(1)/synth.log || { echo "synthesis: the constraints were not read cleanly"; exit 1; }
endef

.PHONY: synth lanes-sweep
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(SYNTH_RTL)
	$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_LANES))
	cat $(SYNTH_UNITS) $(SYNTH_DIR)/wns.txt

# Sizes at LANES = 3, 4 and 6, from which LANES is chosen
LANES_SWEEP ?= 3 4 6

define synth_newline


endef

lanes-sweep:
	$(foreach lanes,$(LANES_SWEEP),$(call run_synthesis,$(SYNTH_DIR)/lanes_$(lanes),$(lanes))$(synth_newline))
	@for lanes in $(LANES_SWEEP); do \
	  echo "LANES = $$lanes"; \
	  cat $(SYNTH_DIR)/lanes_$$lanes/cells_by_unit.txt $(SYNTH_DIR)/lanes_$$lanes/wns.txt; \
	  echo; \
	done

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME    ?= $(subst /,_,$(patsubst build/%,%,$(basename $(EQ_NETLIST))))
EQ_DIR      = $(abspath $(realpath build))/eq/$(EQ_NAME)
EQ_SCAN    ?= 0
EQ_LANES   ?= $(SYNTH_LANES)
EQ_HINTS   ?= $(SYNTH_STAGES)
EQ_BUDGET  ?= 3600
EQ_RTL     ?= $(SYNTH_RTL)

# Scan outputs carry the chains, which the RTL lacks, so neither design keeps
# them; scan_en is held 0 for the functional comparison
EQ_REMOVE    = $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out)
EQ_CONSTANTS = $(if $(filter 1,$(EQ_SCAN)),constants: {scan_en: 0})

# Every x of the reference is free, so the netlist must agree whatever value
# it takes. Findings that name x are only listed in the log.
.PHONY: eqcheck eqcheck-synth eqcheck-placed
eqcheck-synth:
	$(MAKE) eqcheck EQ_NETLIST=$(SYNTH_NETLIST) EQ_SCAN=0

eqcheck-placed:
	$(MAKE) eqcheck EQ_NETLIST=$(or $(PLACE_DIR),build/place)/sync_refiner_placed.v EQ_SCAN=1

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top sync_refiner $(addprefix --lib ,$(SYNTH_LIBERTY)) $(EQ_REMOVE) $(if $(EQ_LANES),-G LANES=$(EQ_LANES)) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/reference.v $(EQ_RTL) > $(EQ_DIR)/reference.log 2>&1
	$(if $(filter 1,$(EQ_SCAN)), \
	  perl -0pe 's/(\bmodule\s+sync_refiner\s*\()(.*?)(\)\s*;)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/se; s/\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v, \
	  cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt || true
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBERTY),'$(lib)',)|" -e "s|,\]|]|" \
	    -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" \
	    tools/eqcheck_job.yaml.in | grep -v '^$$' > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict' $(EQ_DIR)/eqcheck.out; exit $$status

# The bad case: the round robin's default arm is made x in a copy of the
# RTL, which the synthesized netlist cannot match for both values, so the
# job must not pass
EQ_BAD_DIR  ?= build/tests/eq_x_bad
EQ_BAD_NAME ?= tests_eq_x_bad

.PHONY: equivalence-x-bad
equivalence-x-bad: $(SYNTH_NETLIST)
	rm -rf $(EQ_BAD_DIR)
	mkdir -p $(EQ_BAD_DIR)
	cp $(SYNTH_RTL) $(EQ_BAD_DIR)/
	sed -i "s/default : next_work = has_work\[2\];/default : next_work = 1'bx;/" $(EQ_BAD_DIR)/decision_unit.sv
	grep -q "next_work = 1'bx;" $(EQ_BAD_DIR)/decision_unit.sv
	if $(MAKE) eqcheck EQ_NETLIST=$(SYNTH_NETLIST) EQ_SCAN=0 EQ_NAME=$(EQ_BAD_NAME) \
	     EQ_RTL="$(patsubst rtl/%,$(EQ_BAD_DIR)/%,$(SYNTH_RTL))"; then \
	  echo "the job passed a reference with a reachable x"; exit 1; \
	fi
	grep -E 'Verdict: (NOT EQUIVALENT|INCONCLUSIVE)' $(abspath $(realpath build))/eq/$(EQ_BAD_NAME)/eqcheck.out
