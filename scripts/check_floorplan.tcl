# Floorplan and scan targets on a placed database

source flow/config.tcl
source flow/common.tcl
source flow/scan.tcl

set odb $::env(FLOORPLAN_ODB)
puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc result {item ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: pass  $item ($detail)"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL  $item ($detail)"
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result outline [expr {abs($aspect - $aspect_ratio) < 0.02}] \
  [format "core %.1f x %.1f um, %.3f:1 against %.1f:1" $core_width $core_height $aspect $aspect_ratio]

# Utilization, counted as cells and macros over the core, taps and fill
# aside
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getName] ne $tap_cell && [$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization_now [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result "placed utilization" [expr {$utilization_now >= $utilization - 0.01 && $utilization_now <= $utilization + 0.08}] \
  [format "%.1f%%, sized at %.0f%% with up to 8 points for repair" [expr {100 * $utilization_now}] [expr {100 * $utilization}]]

# Starting utilization, from the floorplan database before any repair
set starting_odb $::env(STARTING_ODB)
puts "check_floorplan: reading $starting_odb"
set starting_db [odb::dbDatabase_create]
odb::read_db $starting_db $starting_odb
set starting_block [[$starting_db getChip] getBlock]
set starting_core [$starting_block getCoreArea]
set starting_area 0.0
foreach inst [$starting_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $tap_cell} {
    set starting_area [expr {$starting_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set starting [expr {$starting_area / ([um [$starting_core dx]] * [um [$starting_core dy]])}]
result "starting utilization" [expr {abs($starting - $utilization) <= 0.005}] \
  [format "%.2f%% of a %.1f x %.1f um core against %.0f%% within 0.5 points" [expr {100 * $starting}] \
    [um [$starting_core dx]] [um [$starting_core dy]] [expr {100 * $utilization}]]

# Macro rows: order, orientation, channels, grid offset and band
proc macro_named {name} {
  foreach inst $::macros {
    if {[string map {\\ ""} [$inst getName]] eq "$name.u_macro"} {
      return $inst
    }
  }
  return ""
}

proc check_row {label row} {
  set west [$::core xMin]
  set index 0
  foreach {name channel} $row {
    set inst [macro_named $name]
    if {$inst eq ""} {
      result "$label $name" 0 "no such macro"
      continue
    }
    set box [$inst getBBox]
    set gap [um [expr {[$box xMin] - $west}]]
    set top [um [$box yMax]]
    set offset [expr {fmod($top - $::macro_top_offset + $::macro_top_grid / 2, $::macro_top_grid) - $::macro_top_grid / 2}]
    set ok [expr {[$inst getOrient] eq "R0" && $gap >= $channel - 0.01 && abs($offset) <= 0.3}]
    result "$label $name" $ok [format "%s, %.1f um channel of %s, top %.2f um, %+.2f um from the grid offset" \
      [$inst getOrient] $gap $channel $top $offset]
    set west [$box xMax]
    incr index
  }
  return $index
}
check_row "middle row" $middle_row
check_row "north row" $north_row

set middle_top 0
foreach {name channel} $middle_row {
  set inst [macro_named $name]
  if {$inst ne ""} { set middle_top [expr {max($middle_top, [[$inst getBBox] yMax])}] }
}
set north_line [$core yMax]
foreach {name channel} $north_row {
  set inst [macro_named $name]
  if {$inst eq ""} continue
  set box [$inst getBBox]
  set strip [um [expr {[$core yMax] - [$box yMax]}]]
  set north_line [expr {min($north_line, [$box yMax])}]
  result "north row $name under the north edge" [expr {$strip >= 0 && $strip < $macro_top_grid && [$box yMin] > $middle_top}] \
    [format "top %.2f um, %.2f um under the core top" [um [$box yMax]] $strip]
}

# The strip above the north row must be blocked and hold no row
set strip_blocked [expr {$north_line == [$core yMax]}]
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {![$blockage isSoft] && [$area xMin] <= [$core xMin] && [$area xMax] >= [$core xMax]
      && [$area yMin] <= $north_line && [$area yMax] >= [$core yMax]} {
    set strip_blocked 1
  }
}
set strip_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $north_line} { incr strip_rows }
}
result "north strip" [expr {$strip_blocked && !$strip_rows}] \
  [format "%.2f um, blockage %s, %d rows" [um [expr {[$core yMax] - $north_line}]] \
    [expr {$strip_blocked ? "present" : "missing"}] $strip_rows]
set row_macros [expr {([llength $middle_row] + [llength $north_row]) / 2}]
result "macro count" [expr {[llength $macros] == $row_macros}] "[llength $macros] macros, $row_macros in the rows"

# Keep-outs: a hard blockage over each macro and its halo, no cell inside it.
# The middle row's halo reaches further north, over its port 1 pins.
set halo [expr {round($macro_halo * $dbu)}]
set middle_names {}
foreach {name channel} $middle_row { lappend middle_names $name.u_macro }
foreach inst $macros {
  set box [$inst getBBox]
  set north_halo $halo
  if {[string map {\\ ""} [$inst getName]] in $middle_names} {
    set north_halo [expr {round($north_face_keepout * $dbu)}]
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= max([$box yMin] - $halo, [$core yMin])
        && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= min([$box yMax] + $north_halo, [$core yMax])} {
      set covered 1
    }
  }
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $north_halo} {
      incr intruders
    }
  }
  result "keep-out [$inst getName]" [expr {$covered && !$intruders}] \
    [format "blockage %s to %.1f um north, %d cells inside it" [expr {$covered ? "present" : "missing"}] \
      [um $north_halo] $intruders]
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
result "channel blockages" [expr {$soft >= [llength $macros]}] "$soft soft blockages for [llength $macros] channels"

# Pin sides
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box xMax] == [$::die xMax]} { return east }
  return inside
}

proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend wrong "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  if {[regexp {^(lane\d_|lck\d$|core_clk$|axis_)} $name]} {
    set expected south
  } else {
    set expected west
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
}
result "pin sides" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 5] ", "] : "lanes, core clock and stream south, the rest west"}]

# Lane pin order, pitch and centring
set lane_order {}
for {set bit 0} {$bit < 16} {incr bit} { foreach lane {0 1 2 3} { lappend lane_order "lane${lane}_iq\[$bit\]" } }
foreach lane {0 1 2 3} { lappend lane_order lane${lane}_valid }
foreach lane {0 1 2 3} { lappend lane_order lck$lane }
foreach lane {0 1 2 3} { lappend lane_order lane${lane}_frame_start }
for {set bit 16} {$bit < 32} {incr bit} { foreach lane {0 1 2 3} { lappend lane_order "lane${lane}_iq\[$bit\]" } }
set previous ""
set out_of_order {}
set widest 0
foreach name $lane_order {
  set x [pin_x $name]
  if {$previous ne ""} {
    set step [expr {$x - $previous_x}]
    set widest [expr {max($widest, $step)}]
    if {$step <= 0} { lappend out_of_order "$name before $previous" }
  }
  set previous $name
  set previous_x $x
}
set first_x [pin_x [lindex $lane_order 0]]
set centre_miss [um [expr {($first_x + $previous_x) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
set group_width [um [expr {$previous_x - $first_x}]]
result "lane pin order" [expr {![llength $out_of_order]}] \
  [expr {[llength $out_of_order] ? [join [lrange $out_of_order 0 3] ", "] : "[llength $lane_order] pins in the deserializer's order"}]
result "lane pin group" [expr {[um $widest] <= 2 * $south_pin_pitch && abs($centre_miss) <= 50 && $group_width <= 800}] \
  [format "%.1f um wide, widest step %.2f um, centre %+.1f um from the die centre" $group_width [um $widest] $centre_miss]

set clock_x [pin_x core_clk]
set stream_west [pin_x axis_tdata\[0\]]
result "core clock and stream pins" [expr {$clock_x > $previous_x && [um [expr {$clock_x - $previous_x}]] <= 50 && $stream_west > $clock_x}] \
  [format "core_clk %.1f um east of the lanes, stream from %.1f um" [um [expr {$clock_x - $previous_x}]] [um $stream_west]]

# Routing and supply layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      lappend high [$net getName]
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high [$bterm getName] }
    }
  }
}
result "signal layers" [expr {$signal_layers eq "met1-met4" && ![llength $high]}] \
  "flow routes signals on $signal_layers, [llength $high] nets or pins above it"

set strap_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    result "supply $name" 0 "no such net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 10 * $dbu} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $strap_layers} { lappend strap_layers $layer }
    }
  }
}
set strap_layers [lsort $strap_layers]
result "supply layers" [expr {$strap_layers eq {met1 met4 met5}}] "straps on $strap_layers, met1 for the rails"

# Scan: every flop a scan flop, shifted by scan_en through buffers only
proc buffered_from {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|dlygate|dlymetal)[0-9a-z]*_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set plain 0
set loose 0
set sources {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match *sdlclkp* [$master getName]]} continue
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} {
    incr plain
    continue
  }
  set net [$enable getNet]
  if {![dict exists $sources $net]} {
    dict set sources $net [expr {$net eq "NULL" ? "" : [buffered_from $net]}]
  }
  if {[dict get $sources $net] ne "scan_en"} {
    incr loose
  }
}
result "scan flops" [expr {!$plain && !$loose}] "$plain without scan, $loose not shifted by scan_en"

# Scan chains: each from scan_in to scan_out through SCD, on one clock, not
# ending on a synchronizer's first stage
proc buffered_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {none ""}
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [buffered_driver $net] kind flop
  if {$kind ne "inst" || [$flop findITerm SCD] eq "NULL"} {
    lappend chain_problems "chain $chain has no flop at scan_out"
    continue
  }
  if {[string match *stage1_reg [$flop getName]]} {
    lappend chain_problems "chain $chain ends on [$flop getName]"
  }
  set clock [clock_root [[$flop findITerm CLK] getNet]]
  set length 0
  while {1} {
    incr length
    if {[clock_root [[$flop findITerm CLK] getNet]] ne $clock} {
      lappend chain_problems "chain $chain crosses from $clock at [$flop getName]"
      break
    }
    lassign [buffered_driver [[$flop findITerm SCD] getNet]] kind source
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$chain\]"} {
        lappend chain_problems "chain $chain starts at $source"
      }
      break
    }
    if {$kind ne "inst" || [$source findITerm SCD] eq "NULL" || $length > 20000} {
      lappend chain_problems "chain $chain is broken at [$flop getName]"
      break
    }
    set flop $source
  }
  lappend lengths $length
}
result "scan chains" [expr {![llength $chain_problems]}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] ", "] : "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"}]

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
