# ==========================================================================
# sync_refiner_common.toml - modes, scan, port budgets and crossings
# ==========================================================================
# Included by the block's file (sync_refiner_block.toml) and by that of a
# metal-only change (sync_refiner_metal.toml), which add their sources,
# layout and views

# --------------------------------------------------------------------------
# Timing modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sync_refiner_grade_$grade.sdc", "constraints/sync_refiner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sync_refiner_grade_$grade.sdc", "constraints/sync_refiner_shift.sdc"]

# --------------------------------------------------------------------------
# Scan added by the layout flow
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# --------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# --------------------------------------------------------------------------
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["fft_*", "res_*", "ring_*", "scan_*", "rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# --------------------------------------------------------------------------
# Crossings between clk and ring_clk
# --------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_reset_sync_clk.stage_first", "u_reset_sync_clk.stage_second"]
reason = "rst_n is asserted at any time and released through its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_reset_sync_ring.stage_first", "u_reset_sync_ring.stage_second"]
reason = "ring_rst_n is asserted at any time and released through its own two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "in scan mode both resets bypass their synchronizers and come straight from the tester, which holds them inactive during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync_clk.stage_second", "u_reset_sync_ring.stage_second"]
reason = "each domain's released reset is sampled by a two-flop synchronizer in the other domain as its ready flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "toggle handshake of the configuration and status transfers, each toggle through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.hold_set", "u_config_sync.hold_cell"]
to     = ["u_config_sync.cfg_set", "u_config_sync.cfg_cell"]
reason = "held configuration, copied on clk through a clock gate enabled from the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.status_hold"]
to     = ["u_config_sync.ring_status"]
reason = "held status, copied on ring_clk through a clock gate enabled from the synchronized status toggle"
