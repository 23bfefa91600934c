# Molasse-EVM trial clock tree

source flow/config.tcl
source flow/common.tcl
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)

# Build the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -dont_use_dummy_load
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

# Report insertion delay and skew per clock at the slow corner
utl::teeFileBegin $report_dir/cts_clocks.rpt
foreach clock {core_clk lck0 lck1 lck2 lck3 pclk} {
  puts "$clock mean arrival [format %.3f [mean_clock_arrival $clock slow]] ns"
  report_clock_latency -clock $clock -scenes slow
}

# Name no clock here: report_clock_skew fails on its own -clock argument
report_clock_skew -setup -scenes slow
utl::teeFileEnd

# Timing after the tree, before any repair
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $::env(STAGE_ODB)
