# Molasse-EVM finishing

source flow/config.tcl
source flow/common.tcl
read_db $::env(PREVIOUS_ODB)

# Fill every free site. Decap cells are left out, because after routing
# they can break spacing to the wires, and the block has only a static drop
# target.
filler_placement $fill_cells
global_connect

# Check
check_placement -verbose -report_file_name $::env(REPORT_DIR)/finish_check.rpt
check_macros
check_supplies

save_stage $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
puts "flow: wrote $::env(STAGE_DEF)"
