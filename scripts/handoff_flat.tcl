# Flat timing of the hand-off port groups

source flow/config.tcl
source scripts/handoff_ports.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set spef_file $::env(FLAT_SPEF)
set report_file $::env(FLAT_REPORT)
foreach file [list $::env(FLAT_ODB) $spef_file] {
  if {![file readable $file]} {
    puts "handoff_flat: FAIL  $file is missing"
    exit 1
  }
}

# Load the layout at one corner with its extracted parasitics
puts "handoff_flat: reading $::env(FLAT_ODB) at $corner in mode $mode"
read_db $::env(FLAT_ODB)
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $kit_copy_dir/${sram}_TT_1p8V_25C.lib
}
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Mean insertion delay of each clock, port drivers included
set report [open $report_file w]
foreach clock {core_clk lck0 lck1 lck2 lck3 pclk} {
  puts $report [format "insertion %s %.3f" $clock [mean_clock_arrival $clock]]
}

# Worst setup and hold path of each group
set failed 0
dict for {group entry} $port_groups {
  lassign $entry direction patterns
  set ports [get_ports -quiet $patterns]
  set ports [lmap port $ports {expr {[get_full_name $port] in [concat $unused_ports [dict get $pathless_ports $mode]] ? [continue] : $port}}]
  if {![llength $ports]} continue
  foreach {delay check} {max setup min hold} {
    set path [worst_path $direction $ports $delay]
    if {![llength $path]} {
      puts "handoff_flat: FAIL  group $group has no $check path"
      incr failed
      continue
    }
    puts $report [format "%s %s %.3f %s" $group $check [sta::time_sta_ui [$path slack]] [path_port $direction $path]]
  }
}
close $report
puts [exec cat $report_file]
if {$failed} {
  exit 1
}
puts "handoff_flat: wrote $report_file"
