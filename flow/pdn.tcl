# Molasse-EVM power grid

source flow/config.tcl
source flow/common.tcl
load_stage $::env(PREVIOUS_ODB)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, straps on met4 and met5 running to the die edge
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width [dict get $met4_strap width] \
  -pitch [dict get $met4_strap pitch] -offset [dict get $met4_strap offset]
add_pdn_stripe -grid core -layer met5 -width [dict get $met5_strap width] \
  -pitch [dict get $met5_strap pitch] -offset [dict get $met5_strap offset] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the met5 straps that cross each SRAM to its met4 ring
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Feed each supply at both ends of its met5 straps, on the east and west
# edges, where the chip's grid joins the block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set length [expr {round($supply_pin_length * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5 || [$wire isVia]} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      foreach side {west east} {
        set bpin [odb::dbBPin_create $bterm]
        if {$side eq "west"} {
          odb::dbBox_create $bpin $met5 [$die xMin] [$wire yMin] [expr {[$die xMin] + $length}] [$wire yMax]
        } else {
          odb::dbBox_create $bpin $met5 [expr {[$die xMax] - $length}] [$wire yMin] [$die xMax] [$wire yMax]
        }
        $bpin setPlacementStatus FIRM
      }
      incr pins
    }
  }
  if {!$pins} {
    error "pdn: $net_name has no met5 strap across the die"
  }
  puts "pdn: $net_name fed at both ends of $pins met5 straps"
}

# Every supply pin must reach the grid
check_supplies
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  check_power_grid -net $net_name
  set text [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) PSM-\d+} $text]} {
    error "pdn: $net_name does not reach every supply pin"
  }
}

save_stage $::env(STAGE_ODB)
