# Molasse-EVM timing ECO on the routed database

source flow/config.tcl
source flow/common.tcl

# Read the constraints as after the tree, so that the port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
load_stage $::env(PREVIOUS_ODB)
set report_dir $::env(REPORT_DIR)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the parasitics that a separate session extracted from this database.
# Estimate from placement first, so that the resizer prices the nets that it
# changes by their Steiner trees. The global routes kept in the database
# miss the antenna diodes of the route stage, and building a net from them
# stops the resizer (RSZ-0074). Every other net keeps its extracted values.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# Keep the resizer off the short nets from the SRAM pin drivers to their
# pins, which are routed as they must stay
foreach inst [$block getInsts] {
  if {[string match *.u_pin* [$inst getName]] && [$inst isDoNotTouch]} {
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

# Note each cell's master and each net's pins, to find the changed cells
# and nets afterwards
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# Repair slew and capacitance that the routed wires break, then the remaining
# setup and hold misses, then what the timing repair broke again
set hold_margin 0.05
repair_design_around_pin_drivers
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
repair_design_around_pin_drivers

# Hold every unchanged cell in place, so that only new and resized cells
# move. A resized cell must move too, or it overlaps its neighbours.
proc changed {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::masters $name] || [dict get $::masters $name] ne [[$inst getMaster] getName]}]
}
set unchanged {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![changed $inst]} {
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

# Drop the wires of every net on a new or resized cell, and of every new
# net or net that gained or lost a pin, so that the router connects their
# pins afresh. A buffer inserted into a routed net splits its wire with a
# diagonal jog, which stops the router (DRT-1010).
set touched [dict create]
foreach inst [$block getInsts] {
  if {![changed $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# Drop too the wires that the router cannot read back: a jog of two points
# on one layer ending in an extended point reads as a diagonal segment
# (DRT-1010). The router wrote them itself at off-grid SRAM pins.
proc diagonal_on_read {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend points [$decoder getPoint]
      if {[llength $points] >= 3 && $op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [lindex $points end-2] x1 y1
        lassign [lindex $points end] x2 y2
        if {$x1 != $x2 && $y1 != $y2} {
          return 1
        }
      }
    } elseif {$op != $odb::dbWireDecoder_ITERM && $op != $odb::dbWireDecoder_BTERM && $op != $odb::dbWireDecoder_RULE} {
      set points {}
    }
  }
  return 0
}
set jogs 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
  if {[diagonal_on_read [$net getWire]]} {
    dict set touched [$net getName] $net
    incr jogs
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $touched] nets to route again, $jogs of them for their jogs"

# Route what changed. Should the router still stop on a wire that it cannot
# read, drop the wires of the nets that it names and route again.
global_route -end_incremental
proc route_eco {report_dir} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed 7 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} return
    set nets [lsort -unique [lmap {match name} [regexp -all -inline {on net (\S+)} $text] { set name }]]
    if {![regexp {DRT-(1010|1231)} $message] || ![llength $nets]} {
      error "eco: detailed_route failed: $message"
    }
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: attempt $attempt stopped on [llength $nets] nets ($message), routing them again"
  }
  error "eco: detailed_route did not finish in five attempts"
}
route_eco $report_dir
global_connect
check_supplies

# Repair the antenna faults of the new wires, as in the route stage
set antenna_ratio_margin 30
for {set round 1} {$round <= 2} {incr round} {
  utl::teeStringBegin
  check_antennas -report_file $report_dir/eco_antenna_$round.rpt
  set text [utl::teeStringEnd]
  if {![regexp {Found (\d+) net violations} $text -> violations]} {
    error "eco: check_antennas printed no count"
  }
  puts "eco: round $round, $violations nets break the antenna rule"
  if {!$violations} break
  repair_antennas_on_every_net -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_placement
  global_connect
  route_eco $report_dir
}

# Save before any extraction in this session, which would drop the
# router's patches
save_stage $::env(STAGE_ODB)
report_check_types -max_slew -max_capacitance
