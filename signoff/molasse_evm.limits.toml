# Molasse-EVM limits, from the specification

kind = "block"
kit = "sky130hd"

# about 40,000 cells planned; this ceiling is twice that
cells = 80000

[timing]
# source-to-synchronizer bound on the Gray pointer buses, the longest crossing bound allowed
max_delay_ns = 6.5

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.0208
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "lck*"
modes = ["func"]
period_ns = 65.1041
uncertainty_ns = [0.05, 2.0]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift: every clock port carries the chip's 20 MHz test clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# lane inputs, against the edge at their own clock pin
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [4.0, 29.3]
against = "pin"

[[timing.port]]
name = "axis_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [5.0, 40.0]
output_pct = [0.0, 40.0]

# every port, clocks too
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# one branch-symbol every 1,371.4 cycles on average
[[goal]]
figure = "bench_symbol_cycles"
max = 1372

# aligned four-branch sample at the mixer within 8 core cycles
[[goal]]
figure = "bench_deskew_cycles"
max = 8

# outline at RTL freeze: 535,703 um2 of cells after the scan swap and
# 1,994,830 um2 of macros at 46% utilization give a core of about
# 2,967 x 1,854 um, and a die of about 2,987 x 1,875 um with 10 um margins
[[goal]]
figure = "die_area_um2"
min = 5545000
max = 5657000

# rectangular outline, 1.6:1
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62
