# Molasse-EVM functional ECO on the final database

source flow/config.tcl
source flow/common.tcl
package require json

set ::clock_tree_built 1
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

set file [open $::env(ECO_CONES)]
set cones [json::json2dict [read $file]]
close $file
puts "eco_patch: [llength [dict get $cones endpoints]] endpoints and [llength [dict get $cones cells]] cells to copy"

# Remove the fill and start an incremental global route, so that the
# router sees every net that the edits below touch
remove_fillers
global_route -start_incremental

# Find a net of the database by its name in the synthesized netlist
proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco_patch: no net $name in the database"
}

# Net that a port's signal takes inside the port buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco_patch: no port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] == 1 && [string match *_port_buffer* [[[lindex $loads 0] getInst] getName]]} {
    set output [lsearch -inline -all -not -exact [[[lindex $loads 0] getInst] getITerms] [lindex $loads 0]]
    foreach iterm $output {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# Net for a source of the cone file: a register, macro or port of the
# database, an unchanged net of the database, a constant or a new net
set new_nets [dict create]
set ties 0
proc source_net {source} {
  set block [ord::get_db_block]
  lassign [split $source :] kind
  set name [string range $source [expr {[string length $kind] + 1}] end]
  switch $kind {
    cell {
      regexp {^(.*)/([^/]+)$} $name -> instance pin
      set iterm [[find_instance $instance] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_patch: $instance/$pin has no net"
      }
      return [$iterm getNet]
    }
    port {
      return [port_net $name]
    }
    old {
      return [find_net $name]
    }
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $block eco_net_[dict size $::new_nets]]
      }
      return [dict get $::new_nets $name]
    }
    const {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_cell] eco_tie_[incr ::ties]]
      set net [odb::dbNet_create $block eco_tie_net_$::ties]
      [$tie findITerm [expr {$name ? [lindex $::tie_cell 1] : [lindex $::tie_cell 2]}]] connect $net
      lappend ::new_insts $tie
      return $net
    }
  }
  error "eco_patch: unreadable source $source"
}

# Copy the cells of the new cones
set new_insts {}
set touched [dict create]
set index 0
foreach cell [dict get $cones cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco_patch: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master eco_cell_[incr index]]
  lappend new_insts $inst
  dict for {pin source} [dict get $cell pins] {
    set net [source_net $source]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] $net
  }
}

# Write the database name of each new net beside its netlist name
set names [open $report_dir/eco_new_nets.txt w]
dict for {name net} $new_nets {
  puts $names "$name [$net getName]"
}
close $names

# Move each changed register or gate input to its new cone, and note the
# nets that it leaves. The clock tree copies a clock gate for each group of
# its registers (NAME_copy_N, with the same enable), so a gate's copies move
# with it.
proc copies_of {inst} {
  set prefix "[$inst getName]_copy_"
  set length [string length $prefix]
  set found {}
  foreach other [[ord::get_db_block] getInsts] {
    set name [$other getName]
    if {[string equal -length $length $prefix $name] && [string is digit -strict [string range $name $length end]]} {
      lappend found $other
    }
  }
  return $found
}
set left {}
set copies 0
foreach endpoint [dict get $cones endpoints] {
  set inst [find_instance [dict get $endpoint instance]]
  set pin [dict get $endpoint pin]
  set old [[$inst findITerm $pin] getNet]
  set net [source_net [dict get $endpoint source]]
  foreach target [concat [list $inst] [copies_of $inst]] {
    set iterm [$target findITerm $pin]
    if {[$iterm getNet] ne $old} {
      error "eco_patch: [$target getName]/$pin is not on the net of [$inst getName]/$pin"
    }
    $iterm disconnect
    $iterm connect $net
    if {$target ne $inst} {
      incr copies
    }
  }
  lappend left $old
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
}
puts "eco_patch: [llength [dict get $cones endpoints]] endpoints moved to their new cones, with $copies clock gate copies"

# Find the cells left without loads, back through the old cones. Antenna
# diodes on such a net go with it.
proc live_loads {net dead} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $dead [[$iterm getInst] getName]]} continue
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}
set dead [dict create]
set queue $left
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [live_loads $net $dead]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *diode* [$master getName]]} {
      dict set dead [$inst getName] $inst
      continue
    }
    if {![$iterm isOutputSignal] || [$master isBlock] || [$inst isDoNotTouch] || [dict exists $dead [$inst getName]]} continue
    if {[regexp {__(s?df|s?dl|sedf|edf|dlx|dlr|s?dlclkp)} [$master getName]]} continue
    set outputs [lmap other [$inst getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { $other getNet } else { continue } }]
    if {[llength [lmap output $outputs { if {[live_loads $output $dead]} { set output } else { continue } }]]} continue
    dict set dead [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

# Drop the wires of every net that changes, then the dead cells and the
# nets that they leave empty
dict for {name inst} $dead {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed_report [open $report_dir/eco_removed_cells.txt w]
dict for {name inst} $dead {
  puts $removed_report "$name [[$inst getMaster] getName]"
}
close $removed_report
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
dict for {name inst} $dead {
  odb::dbInst_destroy $inst
}
set empty {}
dict for {name net} $touched {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend empty $net
  }
}
puts "eco_patch: [llength $new_insts] cells added, [dict size $dead] removed, [llength $empty] nets emptied, [expr {[dict size $touched] - [llength $empty]}] nets to route"
global_connect

# Place each new cell at the mean of the pins that it connects to, in a few
# sweeps so that cells fed only by new cells follow their neighbours
proc place_new_cells {insts} {
  set placed [dict create]
  for {set sweep 0} {$sweep < 6} {incr sweep} {
    foreach inst $insts {
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[lsearch -exact $insts $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
          set box [$neighbour getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
      if {!$count} continue
      $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $insts {
    if {![dict exists $placed [$inst getName]]} {
      error "eco_patch: [$inst getName] has no placed neighbour"
    }
  }
}
place_new_cells $new_insts

# Legalize the new cells with every other cell held in place
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    lappend unchanged $inst
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement
# Route the changed nets. The emptied nets go once the global router has
# let go of them, since it stops on a net destroyed in its incremental
# session.
global_route -end_incremental
foreach net $empty {
  odb::dbNet_destroy $net
}
set route_seed 7
detailed_route -output_drc $report_dir/eco_patch_drc.rpt -or_seed $route_seed -verbose 1

check_supplies
save_stage $::env(STAGE_ODB)

# Count the antenna faults of the new wires. The timing pass that follows
# repairs them with the rest in a session of its own, because
# repair_antennas crashed in this session after the edits (a segmentation
# fault in its diode placement).
check_antennas -report_file $report_dir/eco_patch_antenna.rpt
