# Molasse-EVM global route

source flow/config.tcl
source flow/common.tcl

# Read the constraints as after the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)
set_propagated_clock [all_clocks]

# Route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

# Count the overflowing global cells in each gap of the middle macro row,
# which carry every signal between the south band and the north channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gaps {}
set west [[$block getCoreArea] xMin]
foreach {name channel} $middle_row {
  set box [[find_instance $name.u_macro] getBBox]
  lappend gaps [list "west of $name" $west [$box yMin] [$box xMin] [$box yMax]]
  set west [$box xMax]
}
set markers {}
if {[file exists $report_dir/congestion.rpt]} {
  set file [open $report_dir/congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}]]
    }
  }
  close $file
}
set report [open $report_dir/groute_gaps.rpt w]
puts $report "[llength $markers] congested global cells in all"
foreach gap $gaps {
  lassign $gap label x1 y1 x2 y2
  set count 0
  foreach marker $markers {
    lassign $marker x y
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { incr count }
  }
  puts $report [format "%-28s %6.1f um wide  %5d congested global cells" $label [expr {($x2 - $x1) / double($dbu)}] $count]
}
close $report
puts "groute: [exec cat $report_dir/groute_gaps.rpt]"

# Timing with global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair what the routed wires break, with the changed nets rerouted at once
global_route -start_incremental
repair_design_around_pin_drivers
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt -allow_congestion

# Protect long nets with diodes before the detailed route, with a margin on
# the ratio because the final wires differ from the guides
repair_antennas_on_every_net -iterations 5 -ratio_margin 30
global_connect
check_placement

# Report after repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_setup_by_unit $report_dir/groute_setup.rpt 20

save_stage $::env(STAGE_ODB)
