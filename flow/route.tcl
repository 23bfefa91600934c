# Molasse-EVM detailed route

source flow/config.tcl
source flow/common.tcl

# Read the constraints as after the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# Route on met1 to met4 along the global guides. A fixed seed makes the
# router repeat its run.
set route_seed 7
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_route \
  -output_drc $report_dir/route_drc.rpt -or_seed $route_seed -verbose 1

# Repair the antenna faults that the final wires show, then route the
# diodes in. Each round reruns the router's first passes, so stop at two.
set antenna_ratio_margin 30
for {set round 1} {$round <= 2} {incr round} {
  utl::teeStringBegin
  check_antennas -report_file $report_dir/antenna_$round.rpt
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> violations]} {
    error "route: check_antennas printed no count"
  }
  puts "route: round $round, $violations nets break the antenna rule"
  if {!$violations} break
  repair_antennas_on_every_net -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_connect
  detailed_route \
    -output_drc $report_dir/route_drc.rpt -or_seed $route_seed -verbose 1
}

# Check
utl::teeStringBegin
check_antennas -report_file $report_dir/antenna_final.rpt
utl::teeStringEnd
check_supplies

# Save the routing before extraction. The extractor reorders the wire of
# every net and drops the router's patches, which fill out the met3 landing
# of each via2 to via3 stack to the minimum area.
save_stage $::env(STAGE_ODB)

# Report timing on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
