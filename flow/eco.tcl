# Molasse-EVM timing ECO on the routed database

source flow/config.tcl
source flow/common.tcl
source flow/clock_tree.tcl
source flow/clock_balance.tcl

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
proc read_route_parasitics {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
  }

  # Estimate again the nets that the ECO edited, whose routed wires in the
  # SPEF no longer fit their pins. Run r019 read a buffered net by its old
  # wire and buffered it a second time.
  foreach name [dict keys $::edited_nets] {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}
read_route_parasitics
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

# Size up the driver of every net that comes within 3 % of its slew or
# capacitance limit with the extracted wires. The resizer prices a net by
# its Steiner tree, which in run r016 read 66 fF on a lane buffer entry's
# output where extraction read 166 fF, so it left such nets as they were.
# The margin is taken from each pin's own limit, because the antenna diodes,
# reroutes and the sign-off extraction that follow add load: run r021 ended
# at 103.2 fF against 102.5 fF on a net that was within its limit here, and
# run r028 at 1.503 ns on a net whose wire the ECO's reroute made 6 % longer.
set eco_limit_margin 0.03

# Pins within the margin of their limit, from the worst pins of one check.
# The report is sorted by slack, so the last pin listed must lie further
# from its limit than the margin of the largest limit, or some may be missed.
proc pins_near_limit {check} {
  set count 4000
  sta::redirect_string_begin
  report_check_types $check -max_count $count -digits 5 -no_line_splits
  set text [sta::redirect_string_end]
  set near {}
  set largest 0.0
  set last_slack ""
  set listed 0
  foreach line [split $text \n] {
    if {![regexp {\((MET|VIOLATED)\)$} [string trim $line]]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> name limit value slack]} {
      error "eco: cannot read the line '$line' of report_check_types $check"
    }
    incr listed
    set largest [expr {max($largest, $limit)}]
    set last_slack $slack
    if {$value > $limit * (1.0 - $::eco_limit_margin)} {
      lappend near $name
    }
  }
  if {$listed == $count && $last_slack < $largest * $::eco_limit_margin} {
    error "eco: the $count worst pins of $check do not reach the margin"
  }
  return $near
}

proc size_up_violators {} {
  set db [ord::get_db]
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach name [concat [pins_near_limit -max_slew] [pins_near_limit -max_capacitance]] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set larger 0
    set buffered 0
    foreach name [dict keys $drivers] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {[$inst isDoNotTouch] || ![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> stem size]} continue
      set done 0
      foreach next {2 4 8 12 16} {
        set master [$db findMaster $stem$next]
        if {$next > $size && $master ne "NULL"} {
          $inst swapMaster $master
          incr larger
          set done 1
          break
        }
      }
      if {$done} continue

      # Buffer the net beside a driver that has no larger size. The buffer
      # is made in the database, since insert_buffer stops on the extracted
      # parasitics (EST-0104).
      set block [ord::get_db_block]
      set output [$inst findITerm [get_property [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0] lib_pin_name]]
      set net [$output getNet]
      set buffer_name ${::eco_names}_${::eco_pass}_buffer_[incr ::eco_slew_buffers]
      set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_8] $buffer_name]
      if {$buffer eq "NULL"} {
        error "eco: cannot make $buffer_name"
      }
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set buffer_net [odb::dbNet_create $block ${::eco_names}_${::eco_pass}_net_$::eco_slew_buffers]
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          $load disconnect
          $load connect $buffer_net
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffer_net
      balance_estimate [list $net $buffer_net]
      incr buffered
    }
    puts "eco: round $round, [dict size $drivers] drivers on nets within [expr {round($::eco_limit_margin * 100)}] % of the slew or capacitance limit, $larger sized up, $buffered buffered"
    if {!$larger && !$buffered} break
  }
}
set eco_slew_buffers 0
set eco_names [expr {[info exists ::env(ECO_NAMES)] ? $::env(ECO_NAMES) : "eco"}]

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

# The first pass balances the clock trees and repairs timing. The second
# pass reads the extraction of the first pass's routes and only sizes up the
# drivers that its reroutes and antenna diodes brought near a limit.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "timing"}]
if {$eco_pass ni {timing electrical}} {
  error "eco: ECO_PASS is $eco_pass, not timing or electrical"
}
puts "eco: $eco_pass pass"

# A functional ECO on a finished database keeps its clock trees as they are
# (ECO_CLOCKS=keep), because the chip has integrated them. Its new cells
# take a prefix of their own (ECO_NAMES), since the database already holds
# this script's cells of the release that it starts from.
set eco_clocks [expr {[info exists ::env(ECO_CLOCKS)] ? $::env(ECO_CLOCKS) : "balance"}]
if {$eco_clocks ni {balance keep}} {
  error "eco: ECO_CLOCKS is $eco_clocks, not balance or keep"
}
if {$eco_pass eq "timing" && $eco_clocks eq "keep"} {
  report_clock_window core_clk
  puts "eco: clock trees kept as they are"
}
if {$eco_pass eq "timing"} {
  # Balance the core tree by its extracted arrivals: size the leaves for
  # slew, delay the leaves that come early and split the taps whose registers
  # come late. The window keeps 0.05 ns under the specification's 3.5 ns
  # insertion limit and 0.1 ns under its 0.6 ns skew limit. One pass of
  # splits only: a second pass in run r016's database loaded the level-2 nets
  # with more tap inputs, and the latest register came later, not earlier.
  if {$eco_clocks eq "balance"} {
    set ::clock_dbu [$block getDbUnitsPerMicron]
    set ::clock_buffers 0
    set clock_leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    set clock_leaf_slew 0.19
    set clock_balance_window {2.95 3.45}
    set clock_balance_stages 3
    report_clock_window core_clk
    foreach clock {core_clk lck0 lck1 lck2 lck3 pclk} {
      size_clock_leaves $clock
    }
    delay_early_sinks core_clk {*}$clock_balance_window {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
    split_late_buffers core_clk {^core_clk_h\d+_\d+_\d+$} [lindex $clock_balance_window 1]
    report_clock_window core_clk
  }

  # Estimate and read the parasitics again, because the resizer stops on a net
  # made in the database after the SPEF was read (EST-0104). The new nets keep
  # their placement estimates, and the SPEF describes the changed ones as they
  # were routed.
  read_route_parasitics

  # Repair slew and capacitance that the routed wires break, then the remaining
  # setup and hold misses, then what the timing repair broke again. Setup
  # repair keeps every buffer, because removing one joins the global routes
  # of its two nets, and on the routes loaded from a routed database that
  # stopped the router (GRT-0703, no segment at the pin position).
  repair_design_around_pin_drivers
  size_up_violators
  read_route_parasitics
  repair_timing -setup -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_design_around_pin_drivers
  size_up_violators
} else {
  size_up_violators
}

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
    set failed [catch {detailed_route -output_drc $report_dir/eco_${::eco_pass}_drc.rpt -or_seed 7 -verbose 1} message]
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
  check_antennas -report_file $report_dir/eco_${eco_pass}_antenna_$round.rpt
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
