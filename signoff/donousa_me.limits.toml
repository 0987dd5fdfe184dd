kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[limits]
# 2% per rail at 1.25 times the workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: the core runs at 148.5 MHz, the SDI sample clock of 1080p60, which also covers 1080p59.94 and the
# specification's 140 MHz; the memory BIST runs at the same clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# source buses
[[timing.port]]
name = "src_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"

# composite output
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.2]
load_ff = 20

# register port
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# test pins, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput at one pixel per cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

# fixed latency beyond the programmed delay, in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 36

# Outline at 56% utilization: the frozen design's 636,310 um2 of placed cells and twelve macros of
# 96,267 um2 need a core of 3.20 mm2, a die of about 3.23 mm2 at the macro row's width, and the goal
# leaves 1.5% for rounding the outline to macro columns and rows.
[[goal]]
figure = "die_area_um2"
max = 3280000

# the sustained run carries 1080p59.94 at one pixel per cycle, active video in 89% of its cycles, so that
# its power is the peak
[[goal]]
figure = "bench_active_cycles_pct"
min = 89
