# Biratnagar-SYNC sync refiner, compact derivative with the metal fix: the specification's limits for the level sync_refiner

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "TopMetal1"            # Metal1 to Metal5 and TopMetal1; TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Clocks: uncertainty in every mode, then periods by mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]      # hold, setup

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0                   # 20 MHz

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz

# Ports: drivers and loads in every mode, then functional budgets by interface
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["fft_*"]                   # FFT stream, west edge
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["res_*"]                   # result stream, east edge
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_*"]                  # register ring, north edge, on ring_clk
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Throughput: a 16-candidate step takes ceil(16 / LANES) passes of 1,152 cycles and at most 24 cycles of turnaround
[[goal]]
figure = "step_overhead_cycles"
value = "bench_step_cycles - 1152 * bench_passes"
min = 0
max = 24

# Outline of the compact derivative as released: die 1,947.36 x 1,391.04 um, core 1,926.24 x 1,375.92 um
[[goal]]
figure = "die_area_um2"
min = 2708852
max = 2708860

[[goal]]
figure = "core_area_um2"
min = 2650348
max = 2650356

# Metal-only fix on the released base layers: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Workload power at the typical corner: the derivative's ceiling, on release 2.0's run length
[[goal]]
figure = "power_mw"
max = 42.61

[[goal]]
figure = "workload_ns"
min = 992457.088
max = 992457.090
