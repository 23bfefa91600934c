# Molasse-EVM timing report on extracted parasitics

source flow/config.tcl
source flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(REPORT_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
report_setup_by_unit $::env(REPORT_FILE) 20
puts "flow: wrote $::env(REPORT_FILE)"
