# Molasse-EVM placement

source flow/config.tcl
source flow/common.tcl
source flow/scan.tcl
load_stage $::env(PREVIOUS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density $place_density

# Give every constant input its own tie cell beside it
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout [lindex $tie_cell 0]/[lindex $tie_cell 2]

# Move each SRAM pin driver next to the pin that it drives, on the face where
# the pin lies, and legalize it there
set drivers {}
foreach inst [$block getInsts] {
  if {![string match *.u_pin* [$inst getName]]
      || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} continue
  set net [[$inst findITerm X] getNet]
  set pin ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "place: [$inst getName] drives no SRAM pin"
  }
  set macro [[$pin getInst] getBBox]
  set pin_box [$pin getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set halo [expr {round($macro_halo * $dbu)}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] <= [$macro xMin]} {
    set x [expr {[$macro xMin] - $halo - $width}]
    set y [expr {$pin_y - $height / 2}]
  } elseif {[$pin_box xMax] >= [$macro xMax]} {
    set x [expr {[$macro xMax] + $halo}]
    set y [expr {$pin_y - $height / 2}]
  } elseif {[$pin_box yMin] <= [$macro yMin]} {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$macro yMin] - $halo - $height}]
  } else {
    set x [expr {$pin_x - $width / 2}]
    set y [expr {[$macro yMax] + $halo}]
  }
  $inst setLocation $x $y
  lappend drivers $inst
}
puts "place: [llength $drivers] SRAM pin drivers moved to their pins"

# Give every SRAM read-data pin a buffer beside it, because the macro drives
# at most 27.6 fF and the capture registers can sit far off. The buffer goes
# outside the keep-out on the pin's face.
set read_buffer_cell sky130_fd_sc_hd__buf_4
set read_buffers {}
set middle_names {}
foreach {name channel} $middle_row { lappend middle_names $name.u_macro }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  set north_halo [expr {[string map {\\ ""} [$inst getName]] in $middle_names ? $north_face_keepout : $macro_halo}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] < 2} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set faces [list \
      [expr {[$pin_box yMin] - [$macro yMin]}] south \
      [expr {[$macro yMax] - [$pin_box yMax]}] north \
      [expr {[$pin_box xMin] - [$macro xMin]}] west \
      [expr {[$macro xMax] - [$pin_box xMax]}] east]
    switch [lindex [lsort -integer -stride 2 -index 0 $faces] 1] {
      south { set y [expr {[$macro yMin] / double($dbu) - $macro_halo - 2.72}] }
      north { set y [expr {[$macro yMax] / double($dbu) + $north_halo}] }
      west  { set x [expr {[$macro xMin] / double($dbu) - $macro_halo - 4.0}] }
      east  { set x [expr {[$macro xMax] / double($dbu) + $macro_halo}] }
    }
    set name [regsub -all {\W+} "[$inst getName]_[[$iterm getMTerm] getName]" _]
    insert_buffer -net [$net getName] -buffer_cell $read_buffer_cell -location [list $x $y] \
      -buffer_name ${name}_read_buffer -net_name ${name}_read
    set pin_net [$iterm getNet]
    foreach load [$pin_net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend read_buffers [$load getInst]
      }
    }
    $pin_net setDoNotTouch 1
  }
}
puts "place: [llength $read_buffers] SRAM read-data buffers at their pins"
detailed_placement
foreach inst [concat $drivers $read_buffers] {
  $inst setPlacementStatus FIRM
}

# Stitch the scan chains by location
stitch_scan_chains

# Put a buffer at every signal port, so that the logic behind a port sees
# one known load and drive. The clock ports get the root buffers of their
# trees instead.
set port_buffer_cell sky130_fd_sc_hd__buf_4
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Buffer the inputs held by case analysis too, which buffer_ports leaves out
set clock_ports {core_clk lck0 lck1 lck2 lck3 pclk}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $port_buffer_cell} continue
  set name [regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_buffered
  puts "place: buffered [$bterm getName] by insert_buffer"
}

# Build the scan_en and test_mode fanouts as buffer trees, each leaf buffer
# at the centre of at most 16 loads within 150 um. The resizer then repeats
# the long upper wires.
foreach port {scan_en test_mode} {
  set port_buffer [[[$block findBTerm $port] getNet] getITerms]
  set net [[[[lindex $port_buffer 0] getInst] findITerm X] getNet]
  build_fanout_tree [$net getName] sky130_fd_sc_hd__buf_4 16 150 ${port}_tree
}

# Repair slew, capacitance and fanout. The pin drivers are marked dont_touch
# only afterwards, because the resizer refuses to buffer a net whose load is
# dont_touch (RSZ-3006), and their inputs come from far away.
estimate_parasitics -placement
repair_design_with_test_mode
foreach inst $drivers {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
    error "place: repair_design changed [$inst getName] to [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
}
detailed_placement

# Report before timing repair
report_design_area
report_worst_slack -max
report_tns

# Repair setup at both corners, which binds at the slow one
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
global_connect
check_placement -verbose -report_file_name $::env(REPORT_DIR)/place_check.rpt
check_macros
check_supplies

# Report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
estimate_parasitics -placement
report_setup_by_unit $::env(REPORT_DIR)/place_setup.rpt 20

save_stage $::env(STAGE_ODB)
