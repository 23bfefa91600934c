# Molasse-EVM abstract and netlists

source flow/config.tcl
read_db $::env(FINAL_ODB)
set view_dir $::env(VIEW_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the netlist without the fill and tap cells, which have no function
write_verilog -remove_cells [concat $fill_cells $tap_cell] $view_dir/$top.v
puts "views: wrote $view_dir/$top.v"

# Publish each supply as one pin over its met5 straps. The database keeps the
# edge feeds of the grid as terminals of their own, which would otherwise
# become separate, unconnected ports.
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $bpin setPlacementStatus FIRM
      incr straps
    }
  }
  if {!$straps} {
    error "views: $net_name has no met5 strap"
  }
  puts "views: $net_name is one pin on $straps met5 straps"
}

# Rebuild the timer's netlist, which keeps the ports that it read with the
# database
ord::design_created

# Write the netlist with supplies, every cell kept
write_verilog -include_pwr_gnd $view_dir/${top}_pg.v
puts "views: wrote $view_dir/${top}_pg.v"

# Abstract. The obstruction that write_abstract_lef gives covers only the
# bounding box of each occupied layer, met5 included, so it is replaced by
# li1 to met4 over the whole die, and met5 is left free between the straps.
set lef_file $view_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set obstruction "  OBS\n"
foreach layer {li1 met1 met2 met3 met4} {
  append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
append obstruction "  END\n"
set file [open $lef_file]
set text [read $file]
close $file
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
  error "views: no obstruction found in $lef_file"
}
set file [open $lef_file w]
puts -nonewline $file $text
close $file
puts "views: wrote $lef_file, li1 to met4 blocked over $width x $height um"
