# ==========================================================================
# eco.mk - metal revision of release 1.2: sources, netlist and layout
# ==========================================================================

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)
ECO_STAMP   := $(ECO_SRC)/sources.stamp

# --------------------------------------------------------------------------
# Revised sources
# --------------------------------------------------------------------------
# rtl/, model/ and tb/ stay those of release 1.2; the revision's are copies
# with the patches applied, rebuilt when the content of either changes
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(ECO_STAMP): $(ECO_ORIGINALS) $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_ORIGINALS) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb; \
	  cp -r rtl model tb $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; echo "revised sources in $(ECO_SRC)"; \
	fi

ECO_RTL         := $(ECO_SRC)/rtl/sync_refiner_pkg.sv \
                   $(filter-out $(ECO_SRC)/rtl/sync_refiner_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))))
ECO_RTL_FILES   := $(ECO_SRC)/rtl/sync_refiner_pkg.sv \
                   $(filter-out $(ECO_SRC)/rtl/sync_refiner_pkg.sv $(ECO_SRC)/rtl/sync_refiner.sv,$(ECO_RTL)) \
                   $(ECO_SRC)/rtl/sync_refiner.sv
ECO_BENCH_FILES := $(ECO_SRC)/model/sync_refiner_model_pkg.sv \
                   $(ECO_SRC)/tb/sync_refiner_scoreboard_pkg.sv \
                   $(ECO_SRC)/tb/sync_refiner_tb.sv

# Directed runs of the revision, beside every run of release 1.2
ECO_BENCH_RUNS  := $(BENCH_RUNS) test=weak,seed=11

.PHONY: eco-sources eco-synth eco-bench eco-verilator
eco-sources: $(ECO_STAMP)

# --------------------------------------------------------------------------
# Revised netlist
# --------------------------------------------------------------------------
# Synthesized on its own with release 1.2's settings
ECO_SYNTH_DIR     := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/sync_refiner.v

eco-synth: $(ECO_STAMP)
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)"

# --------------------------------------------------------------------------
# Revised testbench on the revised RTL
# --------------------------------------------------------------------------
ECO_SIM_BUILD := $(ECO_BUILD)/sim

eco-bench: $(ECO_STAMP)
	$(MAKE) sim-bench SIM_BUILD=$(ECO_SIM_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

eco-verilator: $(ECO_STAMP)
	$(MAKE) sim-verilator SIM_BUILD=$(ECO_SIM_BUILD) RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)"
