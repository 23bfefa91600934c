# Molasse-EVM clock trees

source flow/config.tcl
source flow/common.tcl
source flow/clock_tree.tcl
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]

# Tree cells and group sizes. A leaf buffer drives up to 16 registers
# within 200 um (width plus height), and a clock gate up to 6 within 120 um,
# through copies of the gate where it has more. The gate's output is about
# half as strong as the leaf buffer's, and with 8 to 12 registers over
# 200 um its clock pins reached 240 ps of slew at the typical corner
# against a limit of 150 ps. Up to 10 leaf buffers and gates share the
# wire of one tap group. A trunk buffer drives up to 1.4 mm of wire, which
# costs the least delay per mm at the slow corner, because the buffer's own
# delay of about 0.28 ns dominates.
# The H-tree levels between the centre and the tap groups use clkbuf_16,
# each driving at most 8 inputs, through parallel buffers where a branch
# has more. With one driver per branch, a node with 64 tap buffers on its
# net arrived 0.6 ns after a node with one. Inverters would switch faster,
# but a clkinv_16 loads its parent net with 38 fF against 7.5 fF for a
# clkbuf_16, which counts once drivers are put in parallel. Each SRAM
# clock pin has two small buffers of its own, which bring it to the
# registers' arrival, since one strong leaf on a lone pin is 0.8 ns early.
# Leaves with few registers take a smaller buffer for the same reason, but
# none smaller than clkbuf_4, which keeps the typical slew limit.
set clock_leaf_cell  sky130_fd_sc_hd__clkbuf_8
set clock_small_leaves {8 sky130_fd_sc_hd__clkbuf_4}
set clock_trunk_cell sky130_fd_sc_hd__clkbuf_16
set clock_level_cell sky130_fd_sc_hd__clkbuf_16
set clock_gate_cell  sky130_fd_sc_hd__sdlclkp_4
set clock_macro_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_2}
set clock_leaf_size  16
set clock_leaf_extent 200.0
set clock_gate_fanout 6
set clock_gate_extent 120.0
set clock_tap_fanout 10
set clock_level_fanout 8
set clock_repeater_spacing 1400.0

# Build the core tree as a three-level H-tree over the whole core, whose 64
# tap points reach every band through the middle-row gaps. The lane and APB
# registers sit together, so each of those trees has one tap point at their
# centre.
build_clock_tree core_clk 3
foreach clock {lck0 lck1 lck2 lck3 pclk} {
  build_clock_tree $clock 0
}

# Legalize the tree next to the logic
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect
check_placement
check_supplies

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints constraints/func.sdc
free_scan_enable
estimate_parasitics -placement

# Balance the core tree's leaves. A small leaf under a lightly loaded tap
# came 0.4 ns ahead of the tree's mean arrival, which set the core skew,
# and the largest leaves broke the clock-pin slew limit at the typical
# corner.
set clock_leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_slew 0.19
set clock_delay_cell sky130_fd_sc_hd__clkbuf_2
set clock_early_margin 0.2
size_clock_leaves core_clk
estimate_parasitics -placement
delay_early_leaves core_clk
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

# Report insertion delay and skew per clock at the slow corner
utl::teeFileBegin $report_dir/cts_clocks.rpt
foreach clock {core_clk lck0 lck1 lck2 lck3 pclk} {
  puts "$clock mean arrival [format %.3f [mean_clock_arrival $clock slow]] ns"
  report_clock_latency -clock $clock -scenes slow
}
utl::teeFileEnd

# Timing after the tree, before any repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_setup_by_unit $report_dir/cts_setup_before.rpt 20

# Repair setup, then hold at both corners with a margin for the routed wires
repair_design_around_pin_drivers
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement

# Timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_setup_by_unit $report_dir/cts_setup.rpt 20

save_stage $::env(STAGE_ODB)
