# Molasse-EVM timing view of one mode and corner

source flow/config.tcl
source flow/common.tcl
read_db $::env(FINAL_ODB)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set block [ord::get_db_block]

# Drop the supply terminals, which the model would list as signal pins, and
# rebuild the timer's netlist, which keeps the ports that it read
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}
ord::design_created

# Load this corner's library alone. With several corners in one session,
# the fast view gets the slow corner's clock-to-output. The SRAMs have a
# typical view only.
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $kit_copy_dir/${sram}_TT_1p8V_25C.lib
}

# Extract with the kit's RC rules for the corner: maximum at the slow
# corner, minimum at the fast one. The functional session extracts, and the
# shift session of the same corner reads its parasitics.
set spef_file $view_dir/${top}_$corner.spef
if {$mode eq "func"} {
  set rc_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
  define_process_corner -ext_model_index 0 $rc_corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
  write_spef $spef_file
  if {![file exists $spef_file]} {
    error "views: extraction of $corner gave no parasitics"
  }
  puts "views: wrote $spef_file"
} elseif {![file readable $spef_file]} {
  error "views: $spef_file is missing, so the functional view of $corner must be written first"
}
read_spef $spef_file

# Stop on a driver with loads that the extraction missed. Unused SRAM
# outputs, unread ports and the idle output of a tie cell drive nothing, so
# they have no parasitics to annotate.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found 0 partially unannotated drivers} $text]} {
  error "views: parasitics of $corner do not cover every driver"
}
set listed [regexp -all -inline -line {^ (\S+)$} $text]
if {[llength $listed] != 2 * $unannotated} {
  error "views: read [expr {[llength $listed] / 2}] of $unannotated unannotated drivers"
}
set loaded 0
foreach {line name} $listed {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "views: unannotated driver $name is neither a pin nor a port"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "views: $name drives loads without parasitics"
    incr loaded
  }
}
if {$loaded} {
  error "views: parasitics of $corner miss $loaded drivers with loads"
}
puts "views: $unannotated unannotated drivers, none with a load"

# Read the mode's constraints without set_driving_cell, because the model
# would count the port driver into every arc
set sdc_file constraints/$mode.sdc
set file [open $sdc_file]
set text [read $file]
close $file
if {![regsub -all -line {^\s*set_driving_cell\M.*$} $text "" text]} {
  error "views: no set_driving_cell in $sdc_file"
}
set file [file tempfile view_sdc ${mode}_view.sdc]
puts $file $text
close $file
set ::clock_tree_built 1
read_constraints $view_sdc
file delete $view_sdc

# Model
set lib_file $view_dir/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $lib_file
puts "views: wrote $lib_file"

# Hand-off constraints of this corner: the mean insertion delay of each
# clock goes in as the source latency of its virtual clock
set file [open constraints/handoff/$mode.sdc]
set text [read $file]
close $file
foreach clock {core_clk lck0 lck1 lck2 lck3 pclk} {
  set insertion [format %.3f [mean_clock_arrival $clock]]
  if {$insertion <= 0.0} {
    error "views: $clock has no measured insertion delay at $corner"
  }
  set line "set_clock_latency -source $insertion \[get_clocks ${clock}_io\]"
  if {[regsub -line "^set_clock_latency -source \\S+ \\\[get_clocks ${clock}_io\\\]$" $text $line text] != 1} {
    error "views: constraints/handoff/$mode.sdc sets no latency on ${clock}_io"
  }
  puts "views: $clock mean insertion delay $insertion ns at $corner"
}
set sdc_file $view_dir/${top}_${mode}_$corner.sdc
set file [open $sdc_file w]
puts -nonewline $file $text
close $file
puts "views: wrote $sdc_file"
