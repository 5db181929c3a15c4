# ============================================================================
# pnr.mk - how make runs the place-and-route tool
# ============================================================================

PNR         ?= laypnr
PNR_THREADS ?= 4

# Tool-only settings that the flow's stage scripts pick up
export FLOW_HOOKS := $(abspath tools/pnr_hooks.tcl)

# $(1): Tcl script, $(2): log file; the stage's settings come in by environment
define run_pnr
$(PNR) -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef
