# Molasse-EVM trial clock tree

source flow/config.tcl
source flow/common.tcl
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)

# Move each clock gate to the centre of the registers that it clocks, so
# that its own subtree stays short
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {!$sinks} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$x / $sinks - [$master getWidth] / 2}] [expr {$y / $sinks - [$master getHeight] / 2}]
  incr gates
}
puts "cts: $gates clock gates moved to their registers"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Build the tree. The tree builder puts the clock gates and SRAM clock pins
# on a tree of their own, which it clusters by default over up to 1.4 mm
# and then balances against the registers with delay buffers, so its
# clusters are kept local.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -macro_clustering_size $cts_macro_cluster_size -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -balance_levels -dont_use_dummy_load

# Drive the trunk from a root buffer beside the core_clk pin. The tree
# builder leaves its roots at the centre of the sinks, so the port's own
# driver would see about 1.5 mm of wire and deliver a 1.5 ns edge.
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] clock_root_core_clk]
set trunk [odb::dbNet_create $block core_clk_trunk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk
set core [$block getCoreArea]
$root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}] \
  [expr {[$core yMin] + round($root_buffer_height * $dbu)}]
$root setPlacementStatus PLACED
puts "cts: core_clk trunk driven from [$root getName] beside the port"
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
report_setup_by_unit $report_dir/cts_setup.rpt 20

save_stage $::env(STAGE_ODB)
