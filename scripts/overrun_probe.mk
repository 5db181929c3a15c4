# ==========================================================================
# overrun_probe.mk - burst on a finishing step's last take
# ==========================================================================

OVERRUN_BUILD    ?= build/overrun_probe
OVERRUN_CASES    := tests/cases/overrun_last_take
OVERRUN_THREADS  ?= 4
OVERRUN_OFFSETS  ?= $(shell seq -8 8)

# The decision unit can be swapped for a copy, to see the probe on other RTL
OVERRUN_DECISION ?= rtl/decision_unit.sv
OVERRUN_RTL      := rtl/sync_refiner_pkg.sv \
                    $(filter-out rtl/sync_refiner_pkg.sv rtl/decision_unit.sv,$(sort $(wildcard rtl/*.sv))) \
                    $(OVERRUN_DECISION)
OVERRUN_SOURCES  := $(OVERRUN_RTL) model/sync_refiner_model_pkg.sv tb/sync_refiner_scoreboard_pkg.sv \
                    $(OVERRUN_CASES)/overrun_last_take_tb.sv

# The bench options of the sign-off build
OVERRUN_VERILATOR := verilator --binary --timing --x-initial unique --x-assign unique \
                     -Wno-fatal -Wno-lint -Wno-style -j $(OVERRUN_THREADS) \
                     -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'

.PHONY: overrun-last-take-probe

# One run an offset, each from reset. A failed assertion in the design is
# counted and the run goes on, so that the ports still give their verdict.
# $(1): command of one run, with $$offset and $$log set; $(2): pattern of
# a failed assertion in its log
define overrun_offsets
failed=0; \
for offset in $(OVERRUN_OFFSETS); do \
  log=$(OVERRUN_BUILD)/offset_$$offset.log; \
  $(1) > $$log 2>&1; \
  line=$$(grep '^OFFSET' $$log); \
  assertions=$$(grep -c '$(2)' $$log); \
  echo "$${line:-OFFSET $$offset  no verdict}  assertions $$assertions"; \
  case "$$line" in *" PASS") ;; *) failed=1 ;; esac; \
  test $$assertions -eq 0 || failed=1; \
done; \
test $$failed -eq 0 && echo "OVERRUN PROBE PASS" || { echo "OVERRUN PROBE FAIL"; exit 1; }
endef

overrun-last-take-probe: $(OVERRUN_SOURCES)
	rm -rf $(OVERRUN_BUILD)
	mkdir -p $(OVERRUN_BUILD)
	$(OVERRUN_VERILATOR) -Mdir $(OVERRUN_BUILD)/obj --top-module overrun_last_take_tb -o probe \
	  $(addprefix -v ,$(KIT_MODELS)) $(OVERRUN_SOURCES) > $(OVERRUN_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(OVERRUN_BUILD)/build.log; exit 1; }
	@echo "Verilator: $$(verilator --version), decision unit $(OVERRUN_DECISION)"
	@$(call overrun_offsets,$(OVERRUN_BUILD)/obj/probe +verilator+quiet +verilator+error+limit+100 +offset=$$offset +period_ns=8.695,Assertion failed)
