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
extract_corners
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold every cell in place so that only new and resized cells move
set unchanged {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
global_route -start_incremental

# Repair the remaining setup and hold misses
set hold_margin 0.05
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net on a new or resized cell, so that the router
# connects their pins afresh
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets to route again"

# Route what changed
global_route -end_incremental
detailed_route \
  -output_drc $report_dir/eco_drc.rpt -or_seed 7 -verbose 0
global_connect
check_supplies

# Report with the new wires
extract_corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_setup_by_unit $report_dir/eco_setup.rpt 20

save_stage $::env(STAGE_ODB)
