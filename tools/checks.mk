# ==========================================================================
# checks.mk - the project's own checks as the tools run them
# ==========================================================================

# --------------------------------------------------------------------------
# Scan shift in Poppy
# --------------------------------------------------------------------------
# $(1): netlist, $(2): folder of scan_chains.svh, $(3): log
# The kit's models carry zero-delay specify blocks, so the netlist runs
# without them, from unknown register values.
define run_scan_shift
poppy sim $(addprefix -v ,$(KIT_MODELS)) -nospecify --threads $(SIM_THREADS) --seed 1 \
  +incdir+$(2) $(1) tests/scan_shift_tb.sv --top scan_shift_tb > $(3) 2>&1
endef

# --------------------------------------------------------------------------
# Scan capture in Poppy
# --------------------------------------------------------------------------
# $(1): netlist, $(2): folder of scan_capture_cells.svh, $(3): log, $(4): seed
define run_scan_capture
poppy sim $(addprefix -v ,$(KIT_MODELS)) -nospecify --threads $(SIM_THREADS) --seed $(4) \
  +incdir+$(2) $(1) tests/scan_capture_tb.sv --top scan_capture_tb +seed=$(4) > $(3) 2>&1
endef

# --------------------------------------------------------------------------
# Four-state reset of a netlist in Poppy
# --------------------------------------------------------------------------
# $(1): netlist, $(2): folder of spare_flops.svh, $(3): log
define run_reset_x_netlist
poppy sim $(addprefix -v ,$(KIT_MODELS)) -nospecify --threads $(SIM_THREADS) --seed 1 \
  +incdir+$(2) $(1) tests/reset_x_netlist_tb.sv --top reset_x_netlist_tb > $(3) 2>&1
endef

# --------------------------------------------------------------------------
# Layout scripts in laypnr
# --------------------------------------------------------------------------
# $(1): Tcl script, $(2): log; the exit status is left to the caller, for
# cases that must fail
define try_pnr
$(PNR) -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1
endef
