# ==========================================================================
# watchdog.mk - record watchdog of release 2.1's dies
# ==========================================================================

WATCHDOG_BUILD   ?= build/watchdog
WATCHDOG_JOBS    ?= 4
WATCHDOG_MONITOR := tests/watchdog_monitor.sv
WATCHDOG_RUN     := WATCHDOG_JOBS=$(WATCHDOG_JOBS) scripts/watchdog_runs.sh

# Probe offsets that stop the block, and one of each other state that the
# probe's record lists
WATCHDOG_HANG    := 0 2
WATCHDOG_HEALTHY := -8 1 3 4 8

# Late starts, with leads and burst edges in cycles from the searching
# cell's record (from the sink's release for a stall), and the write bank
# moved on by shift bursts. A commit at lead 100 cancels the prepared step
# at the decision, at 20 and 400 it does not, and a burst at edge -2 with
# shift 8 drops the step prepared in its place before the bank array
# answers. A burst at edge -8 stops the block. The limits 6958 and 6975
# lie below the gaps that these runs give.
WATCHDOG_LATE       := tests/cases/watchdog_restart/late_start_tb.sv
WATCHDOG_LATE_RTL   ?= $(RTL_FILES)
WATCHDOG_LATE_QUIET := lead=100 lead=20 lead=400 shift=8,lead=100,burst=-2 \
                       mode=stall shift=8,mode=stall,burst=2 mode=disable,lead=3000
WATCHDOG_LATE_FIRES := lead=100,watchdog_limit=6958 shift=8,lead=100,burst=-2,watchdog_limit=6975 \
                       mode=stall,burst=2,watchdog_limit=6958 lead=100,burst=-8 \
                       mode=disable,lead=3000,watchdog_settle=0

.PHONY: watchdog-check watchdog-check-hang watchdog-check-fix watchdog-check-late

# ==========================================================================
# Release 2.0's bench
# ==========================================================================
# Every run at both periods must end BENCH PASS without firing the watchdog

watchdog-check:
	$(call sim_bench_bound,$(WATCHDOG_BUILD)/rtl/bench,$(call trace_rtl,rtl),$(WATCHDOG_MONITOR))
	$(WATCHDOG_RUN) $(WATCHDOG_BUILD)/rtl/bench/bench $(WATCHDOG_BUILD)/rtl $(BENCH_RUNS)

# The same bench on the revised RTL of the metal fix
watchdog-check-fix: $(ECO_STAMP)
	$(call sim_bench_bound,$(WATCHDOG_BUILD)/fix/bench,$(call trace_rtl,$(ECO_SRC)/rtl),$(WATCHDOG_MONITOR))
	$(WATCHDOG_RUN) $(WATCHDOG_BUILD)/fix/bench/bench $(WATCHDOG_BUILD)/fix $(BENCH_RUNS)

# ==========================================================================
# Bad case
# ==========================================================================
# The overrun probe on rtl/ at 8.695 ns. The watchdog must fire where the
# block stops and stay quiet where the probe passes.

watchdog-check-hang: $(OVERRUN_SOURCES)
	$(call sim_top_bound,$(WATCHDOG_BUILD)/probe/bench,overrun_last_take_tb,$(OVERRUN_SOURCES) $(WATCHDOG_MONITOR))
	WATCHDOG_PERIODS=8.695 WATCHDOG_FIRES="$(addprefix offset=,$(WATCHDOG_HANG))" \
	  $(WATCHDOG_RUN) $(WATCHDOG_BUILD)/probe/bench/bench $(WATCHDOG_BUILD)/probe \
	  $(addprefix offset=,$(WATCHDOG_HANG) $(WATCHDOG_HEALTHY))

# ==========================================================================
# Late starts
# ==========================================================================
# The healthy runs must stay quiet at the limit and the others must fire:
# a limit below the gap of the run, a stop after a commit, and a disabled
# cell without its settle time, whose last step still reports.

watchdog-check-late: $(WATCHDOG_LATE)
	$(call sim_top_bound,$(WATCHDOG_BUILD)/late/bench,late_start_tb,$(WATCHDOG_LATE_RTL) \
	  model/sync_refiner_model_pkg.sv tb/sync_refiner_scoreboard_pkg.sv $(WATCHDOG_LATE) $(WATCHDOG_MONITOR))
	WATCHDOG_PERIODS=8.695 WATCHDOG_FIRES="$(WATCHDOG_LATE_FIRES)" \
	  $(WATCHDOG_RUN) $(WATCHDOG_BUILD)/late/bench/bench $(WATCHDOG_BUILD)/late \
	  $(WATCHDOG_LATE_QUIET) $(WATCHDOG_LATE_FIRES)
