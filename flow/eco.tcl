# Molasse-EVM timing ECO on the routed database

source flow/config.tcl
source flow/common.tcl
load_stage $::env(PREVIOUS_ODB)
set block [ord::get_db_block]

# Read the sign-off parasitics of each corner
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

# Hold every cell in place so that only new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
remove_fillers
global_route -start_incremental

# Repair the remaining setup and hold misses
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::hold_margin
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Route what changed
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 0
filler_placement $::fill_cells
global_connect
check_supplies
save_stage $::env(STAGE_ODB)
