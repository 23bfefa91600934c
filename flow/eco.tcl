# Molasse-EVM timing ECO on the routed database

source flow/config.tcl
source flow/common.tcl

# Read the constraints as after the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract each corner with the kit's rules, maximum RC at the slow corner
# and minimum at the fast one, as the sign-off does
proc extract_corners {} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 $rc
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $::env(REPORT_DIR)/eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_DIR)/eco_$corner.spef
  }
}

# Estimate from placement first, so that the resizer prices the nets that it
# changes by their Steiner trees. The global routes kept in the database
# miss the antenna diodes of the route stage, and building a net from them
# stops the resizer (RSZ-0074). Every other net keeps its extracted values.
estimate_parasitics -placement
extract_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# Note each cell's master and each net's pins, to find the changed cells
# and nets afterwards
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Repair slew and capacitance that the routed wires break, then the remaining
# setup and hold misses, then what the timing repair broke again
set hold_margin 0.05
repair_design_around_pin_drivers
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_design_around_pin_drivers

# Hold every unchanged cell in place, so that only new and resized cells
# move. A resized cell must move too, or it overlaps its neighbours.
proc changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]}]
}
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![changed $inst]} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement

# Drop the wires of every net on a new or resized cell, and of every net
# that gained or lost a pin, so that the router connects their pins afresh
set touched [dict create]
foreach inst [$block getInsts] {
  if {![changed $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL" || ![dict exists $pins $name]} continue
  if {[dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets to route again"

# Route what changed
global_route -end_incremental
detailed_route \
  -output_drc $report_dir/eco_drc.rpt -or_seed 7 -verbose 1
global_connect
check_supplies

# Repair the antenna faults of the new wires, as in the route stage
set antenna_ratio_margin 30
for {set round 1} {$round <= 2} {incr round} {
  utl::teeStringBegin
  check_antennas -report_file $report_dir/eco_antenna_$round.rpt
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> violations]} {
    error "eco: check_antennas printed no count"
  }
  puts "eco: round $round, $violations nets break the antenna rule"
  if {!$violations} break
  repair_antennas -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_connect
  detailed_route \
    -output_drc $report_dir/eco_drc.rpt -or_seed 7 -verbose 1
}

# Report with the new wires
extract_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
report_setup_by_unit $report_dir/eco_setup.rpt 20

save_stage $::env(STAGE_ODB)
