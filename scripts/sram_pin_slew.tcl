# Transition at the SRAM address and mask pins

source flow/config.tcl
source flow/common.tcl

set odb $::env(SLEW_ODB)
set corner $::env(SLEW_CORNER)
set spef $::env(SLEW_SPEF)
set report_file $::env(SLEW_REPORT)
set libraries [dict create slow $lib_slow fast $lib_fast]
if {![dict exists $libraries $corner]} {
  error "sram_pin_slew: corner $corner is not one of [dict keys $libraries]"
}
if {![file readable $spef]} {
  error "sram_pin_slew: SPEF $spef is missing"
}

# Load one corner with its extracted parasitics
puts "sram_pin_slew: reading $odb at the $corner corner"
read_db $odb
define_corners $corner
read_liberty -corner $corner [dict get $libraries $corner]
foreach sram $srams {
  read_liberty -corner $corner $kit_copy_dir/${sram}_TT_1p8V_25C.lib
}
set_flow_options
set ::clock_tree_built 1
read_sdc constraints/func.sdc
utl::teeStringBegin
read_spef $spef
if {[regexp {WARNING|ERROR} [utl::teeStringEnd]]} {
  error "sram_pin_slew: SPEF $spef does not match the database"
}

# Find the pins by the macros' own bus names: 20 on each of the three 256-word
# macros and 22 on each of the five 512-word ones
set pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  foreach bus {addr0 addr1 wmask0} {
    lappend pins {*}[get_pins -of_objects $macro -filter "name =~ ${bus}*"]
  }
}
set expected [expr {3 * 20 + 5 * 22}]
if {[llength $pins] != $expected} {
  error "sram_pin_slew: found [llength $pins] address and mask pins, not $expected"
}

# Report every pin's worse edge, slowest first
set rows {}
foreach pin $pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "sram_pin_slew: [get_full_name $pin] has no slew"
  }
  set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
  lappend rows [list [expr {max($rise, $fall)}] [get_full_name $pin] $driver]
}
set rows [lsort -real -decreasing -index 0 $rows]
set report [open $report_file w]
puts $report "Transition at the SRAM address and mask pins, $corner corner, SPEF $spef"
puts $report [format "%-8s %-40s %s" "ns" pin driver]
foreach row $rows {
  lassign $row slew name driver
  puts $report [format "%-8.4f %-40s %s" $slew $name $driver]
}
close $report
lassign [lindex $rows 0] worst name
lassign [lindex $rows end] best
puts [format "sram_pin_slew: %d pins at %s, worst %.4f ns at %s, best %.4f ns" [llength $rows] $corner $worst $name $best]
