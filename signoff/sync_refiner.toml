# ==========================================================================
# sync_refiner.toml - sign-off configuration of the flat block
# ==========================================================================

include = "signoff/sync_refiner.limits.toml"
design  = "design.json"
patience = 3

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[files]
synth = "build/synth/sync_refiner.v"
def   = "build/final/sync_refiner.def"
gds   = "build/final/sync_refiner.gds"

# --------------------------------------------------------------------------
# Timing modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sync_refiner_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sync_refiner_shift.sdc"]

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
