# ==========================================================================
# bench.mk - the project's cases on the locked testbench and model
# ==========================================================================

# tb/ and model/ hold the locked copies. The project's own cases and the
# model's part of the block rules are patches in tests/bench, applied to
# copies, and the design file that sign-off reads lists those copies.
BENCH_BUILD      := build/bench
BENCH_SRC        := $(BENCH_BUILD)/src
BENCH_STAMP      := $(BENCH_BUILD)/sources.stamp
BENCH_DESIGN     := $(BENCH_BUILD)/design.json
BENCH_PATCHES    := $(sort $(wildcard tests/bench/*.patch))
BENCH_ORIGINALS  := $(sort $(wildcard tb/*.sv model/*.sv))

# Runs that the project adds to the locked bench's runs
BENCH_EXTRA_RUNS := test=overrun_sweep,seed=12
PROJECT_RUNS     := $(BENCH_RUNS) $(BENCH_EXTRA_RUNS)
PROJECT_FILES    := $(BENCH_SRC)/model/sync_refiner_model_pkg.sv \
                    $(BENCH_SRC)/tb/sync_refiner_scoreboard_pkg.sv \
                    $(BENCH_SRC)/tb/sync_refiner_tb.sv

.PHONY: bench-sources bench-design bench-verilator bench-sim

# Remade only when a locked file or a patch changes in content
$(BENCH_STAMP): $(BENCH_ORIGINALS) $(BENCH_PATCHES) FORCE
	@mkdir -p $(BENCH_SRC)
	@sha256sum $(BENCH_ORIGINALS) $(BENCH_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(BENCH_SRC)/model $(BENCH_SRC)/tb; \
	  cp -r model tb $(BENCH_SRC)/; \
	  for patch in $(BENCH_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(BENCH_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	  done; \
	  mv $@.new $@; echo "project bench in $(BENCH_SRC)"; \
	fi

bench-sources: $(BENCH_STAMP)

bench-design: $(BENCH_STAMP)
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  moved = lambda path: "$(BENCH_SRC)/" + path if path.split("/")[0] in ("model", "tb") else path; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  design["bench"]["plusargs"] += ["+" + run.replace(",", " +") for run in sys.argv[1:]]; \
	  json.dump(design, open("$(BENCH_DESIGN)", "w"), indent=2)' $(BENCH_EXTRA_RUNS)
	@echo "project design file in $(BENCH_DESIGN)"

bench-verilator: $(BENCH_STAMP)
	$(MAKE) sim-verilator SIM_BUILD=$(BENCH_BUILD)/verilator BENCH_FILES="$(PROJECT_FILES)" BENCH_RUNS="$(PROJECT_RUNS)"

bench-sim: $(BENCH_STAMP)
	$(MAKE) sim-bench SIM_BUILD=$(BENCH_BUILD)/sim BENCH_FILES="$(PROJECT_FILES)" BENCH_RUNS="$(PROJECT_RUNS)"
