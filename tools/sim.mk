# ==========================================================================
# sim.mk - testbench runs in Poppy and Verilator
# ==========================================================================

# Inputs
SIM_BUILD     ?= build/sim
PDK_ROOT      ?= /opt/pdk
SIM_SEED      ?= 1
SIM_PERIOD_NS ?= 8.695
SIM_THREADS   ?= 4

KIT_VERILOG   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS    := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

RTL_FILES     := rtl/sync_refiner_pkg.sv \
                 $(filter-out rtl/sync_refiner_pkg.sv rtl/sync_refiner.sv,$(sort $(wildcard rtl/*.sv))) \
                 rtl/sync_refiner.sv
BENCH_FILES   := model/sync_refiner_model_pkg.sv \
                 tb/sync_refiner_scoreboard_pkg.sv \
                 tb/sync_refiner_tb.sv
BENCH_TOP     := sync_refiner_tb

# Runs, one plusarg set each, spaces as commas
BENCH_RUNS    := test=search,seed=1 test=overrun,seed=2 test=identity,seed=3 \
                 test=stalls,seed=4 test=ring,seed=5 test=resets,seed=6 \
                 test=min_reset,seed=7 test=workload,seed=8 test=tracking,seed=9 \
                 test=winners,seed=10 test=weak,seed=11

.PHONY: sim-bench sim-verilator sim-reset-x sim-random-start

# ==========================================================================
# Poppy, four-state
# ==========================================================================

$(SIM_BUILD)/bench.f: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) $(BENCH_FILES) > $@

# The memory model's hold checks fire on zero-delay RTL, so timing checks are off
sim-bench: $(SIM_BUILD)/bench.f
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  echo "== $$run"; \
	  poppy sim -f $(SIM_BUILD)/bench.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    -notimingchecks $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy_$$run.log 2>&1; \
	  tail -n 1 $(SIM_BUILD)/poppy_$$run.log | grep -qx 'BENCH PASS' || { tail -n 20 $(SIM_BUILD)/poppy_$$run.log; exit 1; }; \
	  grep -E '^(FIGURE|BENCH)' $(SIM_BUILD)/poppy_$$run.log; \
	done

# No control output of the top may be unknown once reset has acted
sim-reset-x: $(SIM_BUILD)/bench.f
	poppy sim -f $(SIM_BUILD)/bench.f --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  -notimingchecks +test=xcheck +xcheck +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy_reset_x.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_BUILD)/poppy_reset_x.log; \
	  test $$status -eq 0 && tail -n 1 $(SIM_BUILD)/poppy_reset_x.log | grep -qx 'BENCH PASS'

# --------------------------------------------------------------------------
# Testbench on a netlist
# --------------------------------------------------------------------------
# $(1): netlist with the RTL package, $(2): bench files, $(3): plusargs,
# $(4): log. The kit's models run without their zero-delay specify blocks,
# as in the netlist checks.
define run_bench_netlist
poppy sim $(addprefix -v ,$(KIT_MODELS)) -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED) \
  $(1) $(2) --top $(BENCH_TOP) $(3) +period_ns=$(SIM_PERIOD_NS) > $(4) 2>&1
endef

# ==========================================================================
# Poppy's compiled build, with files bound into the design
# ==========================================================================
# $(1): build folder, $(2): RTL files in order, $(3): files bound beside the
# testbench. The binary is $(1)/bench; the port traces and the power
# activity run it.
SIM_BOUND_VERSION := $(shell poppy --version 2>/dev/null | head -n 1 | cut -d " " -f 2-)

define sim_bench_bound
rm -rf $(1)
mkdir -p $(1)
poppy verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  -Mdir $(1) --top-module $(BENCH_TOP) -o bench \
  $(addprefix -v ,$(KIT_MODELS)) $(2) $(BENCH_FILES) $(3) > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; exit 1; }
endef

# $(1): build folder, $(2): top module, $(3): all sources in order, bound
# files last. The binary is $(1)/bench, built with the options of the
# overrun probe's own build.
define sim_top_bound
rm -rf $(1)
mkdir -p $(1)
poppy verilate --binary --timing --x-initial unique --x-assign unique -j $(SIM_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
  -Mdir $(1) --top-module $(2) -o bench \
  $(addprefix -v ,$(KIT_MODELS)) $(3) > $(1)/build.log 2>&1 \
  || { tail -n 20 $(1)/build.log; exit 1; }
endef

# ==========================================================================
# Verilator, as the sign-off runs the bench
# ==========================================================================

$(SIM_BUILD)/verilator/bench: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(SIM_BUILD)/verilator --top-module $(BENCH_TOP) -o bench \
	  $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) $(BENCH_FILES)

# Lines that start with a dash are the simulator's own closing report
sim-verilator: $(SIM_BUILD)/verilator/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(SIM_BUILD)/verilator/bench +verilator+quiet $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/verilator_$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/verilator_$$run.log | tail -n 1); \
	  printf '%-24s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$last"; \
	  test "$$last" = "BENCH PASS" || failed=1; \
	done; \
	test $$failed -eq 0

# Every register and memory from random values, as the netlist runs start
RANDOM_SEEDS  ?= 1 2 3

$(SIM_BUILD)/verilator_random/bench: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  -Mdir $(SIM_BUILD)/verilator_random --top-module $(BENCH_TOP) -o bench \
	  $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) $(BENCH_FILES)

sim-random-start: $(SIM_BUILD)/verilator_random/bench
	@failed=0; \
	for start in $(RANDOM_SEEDS); do \
	  for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); \
	    log=$(SIM_BUILD)/verilator_random_$${start}_$$run.log; \
	    $(SIM_BUILD)/verilator_random/bench +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$start \
	      $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    printf 'start %-3s %-24s %s\n' $$start $$run "$$last"; \
	    test "$$last" = "BENCH PASS" || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

# ==========================================================================
# Overrun probe in Poppy, four-state
# ==========================================================================
# The probe's sources, offsets and verdict come from scripts/overrun_probe.mk.
# Poppy reports a failed assertion as an ERROR line and goes on.
.PHONY: overrun-last-take-probe-sim

overrun-last-take-probe-sim: $(OVERRUN_SOURCES)
	rm -rf $(OVERRUN_BUILD)
	mkdir -p $(OVERRUN_BUILD)
	printf '%s\n' $(addprefix -v ,$(KIT_MODELS)) $(OVERRUN_SOURCES) > $(OVERRUN_BUILD)/probe.f
	@echo "Poppy: $$(poppy --version | head -n 1), decision unit $(OVERRUN_DECISION)"
	@$(call overrun_offsets,poppy sim -f $(OVERRUN_BUILD)/probe.f --top overrun_last_take_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) -notimingchecks +offset=$$offset +period_ns=8.695,^ERROR:)
