# Pin order tables of the integration notes

set odb $::env(PIN_ODB)
set table_file $::env(PIN_TABLE)
puts "pin_table: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set failed 0

proc fail {message} {
  incr ::failed
  puts "pin_table: FAIL  $message"
}

proc um {value} {
  set micron [expr {$value / $::dbu}]
  if {abs($micron * 100 - round($micron * 100)) < 1e-6} {
    return [format %.2f $micron]
  }
  return [format %.3f $micron]
}

# List the interface by group and edge. A bus is written with its width.
set groups {
  "core clock" south {core_clk}
  stream       south {axis_tdata[32] axis_tvalid axis_tlast axis_tready}
  APB          west  {pclk apb_psel apb_penable apb_pwrite apb_paddr[12] apb_pwdata[32] apb_prdata[32] apb_pready apb_pslverr}
  reset        west  {rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n rst_apb_n}
  test         west  {scan_en test_mode scan_in[16] scan_out[16]}
}

# List the lane signals in the deserializer's order: bits 0 to 15, then
# valid, clock and frame start, then bits 16 to 31
set lane_signals {}
for {set bit 0} {$bit < 16} {incr bit} { lappend lane_signals "iq\[$bit\]" }
lappend lane_signals valid clock frame_start
for {set bit 16} {$bit < 32} {incr bit} { lappend lane_signals "iq\[$bit\]" }

proc lane_port {lane signal} {
  if {$signal eq "clock"} {
    return lck$lane
  }
  return lane${lane}_$signal
}

# Expand every group into its ports
foreach lane {0 1 2 3} {
  foreach signal $lane_signals {
    set expected([lane_port $lane $signal]) [list "lane $lane" south]
  }
}
foreach {group edge ports} $groups {
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus width]} {
      for {set bit 0} {$bit < $width} {incr bit} {
        set expected($bus\[$bit\]) [list $group $edge]
      }
    } else {
      set expected($port) [list $group $edge]
    }
  }
}

# Find the edge and centre of every signal pin
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
    continue
  }
  if {![info exists expected($name)]} {
    fail "$name belongs to no pin group"
    continue
  }
  lassign $expected($name) group edge
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] placed pin shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set sides {}
  if {[$box yMin] == [$die yMin]} { lappend sides south }
  if {[$box yMax] == [$die yMax]} { lappend sides north }
  if {[$box xMin] == [$die xMin]} { lappend sides west }
  if {[$box xMax] == [$die xMax]} { lappend sides east }
  if {$sides ne $edge} {
    fail [format "%s at (%s, %s) um is on %s, not on the %s edge" $name \
      [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
      [expr {[llength $sides] ? "the [join $sides { and }] edge" : "no edge"}] $edge]
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$edge eq "south"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } else {
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set pin($name) [list $group $edge $layer $centre]
  lappend edge_pins($edge) [list $name $centre]
}

# Check that every port of the interface is there
foreach name [lsort -dictionary [array names expected]] {
  if {![info exists pin($name)] && [$block findBTerm $name] eq "NULL"} {
    fail "$name is missing from the database"
  }
}
foreach edge {south west} {
  if {![info exists edge_pins($edge)]} {
    set edge_pins($edge) {}
  }
  puts "pin_table: [llength $edge_pins($edge)] pins on the $edge edge"
}

# Check that the lane group runs in the deserializer's order
set lane_order {}
foreach signal $lane_signals {
  foreach lane {0 1 2 3} {
    lappend lane_order [lane_port $lane $signal]
  }
}
set south_order {}
foreach entry [lsort -real -index 1 $edge_pins(south)] {
  set name [lindex $entry 0]
  if {[string match "lane *" [lindex $pin($name) 0]]} {
    lappend south_order $name
  }
}
if {[llength $south_order] == [llength $lane_order] && $south_order ne $lane_order} {
  for {set index 0} {[lindex $south_order $index] eq [lindex $lane_order $index]} {incr index} {}
  fail "lane pin [expr {$index + 1}] from the west is [lindex $south_order $index], not [lindex $lane_order $index]"
}

# Find the straps that carry each supply to the east and west edges
set supply_rows {}
foreach bterm $supplies {
  set name [$bterm getName]
  set edges {}
  set centres {}
  set widths {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend edges east
      } else {
        fail "$name has a pin at y = [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] um off the east and west edges"
      }
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend widths [$box getDY]
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set centres [lsort -real -unique $centres]
  if {[llength $centres] < 2 || [lsort -unique $edges] ne {east west}} {
    fail "$name has pins on [llength $centres] straps, on [join [lsort -unique $edges] { and }] edges"
    continue
  }
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  lappend supply_rows [list "``$name``" [join [lsort -unique $layers] ", "] "east and west" [llength $centres] \
    "[um [lindex $centres 0]] to [um [lindex $centres end]]" [um $pitch] \
    [join [lmap width [lsort -integer -unique $widths] {um $width}] ", "]]
}
if {[llength $supply_rows] != 2} {
  fail "[llength $supply_rows] supplies with pins, not VDD and VSS"
}

# Group bus bits that run at a constant pitch into one row
proc pin_rows {edge} {
  set buses {}
  foreach entry $::edge_pins($edge) {
    set name [lindex $entry 0]
    if {[string match "lane *" [lindex $::pin($name) 0]]} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $name]
    } else {
      dict lappend buses $name [list 0 $name]
    }
  }
  set rows {}
  dict for {bus bits} $buses {
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
    set centres {}
    foreach name $names {
      lappend centres [lindex $::pin($name) 3]
    }
    set even [expr {[llength $names] > 2}]
    set pitch [expr {$even ? [lindex $centres 1] - [lindex $centres 0] : 0}]
    for {set index 1} {$index < [llength $centres]} {incr index} {
      if {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]] != $pitch} {
        set even 0
      }
    }
    set layers [lsort -unique [lmap name $names {lindex $::pin($name) 2}]]
    if {$even && [llength $layers] == 1} {
      lappend rows [list [lindex $centres 0] "``[lindex $names 0]`` to ``[lindex $names end]``" $layers \
        "[um [lindex $centres 0]] to [um [lindex $centres end]]" [um [expr {abs($pitch)}]] [lindex $::pin([lindex $names 0]) 0]]
    } else {
      foreach name $names centre $centres {
        lappend rows [list $centre "``$name``" [lindex $::pin($name) 2] [um $centre] "" [lindex $::pin($name) 0]]
      }
    }
  }
  return [lsort -real -index 0 $rows]
}

# Write a simple table with columns as wide as their widest entry
proc table {headings rows} {
  set widths {}
  foreach heading $headings {
    lappend widths [string length $heading]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $headings] {
    lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] " "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return "[join $lines \n]\n"
}

# Stop before writing anything if a pin was wrong
if {$failed} {
  puts "pin_table: [expr {$failed == 1 ? "1 fault" : "$failed faults"}], $table_file left as it was"
  exit 1
}

# Build the lane rows, one for each bit in the deserializer's order
set lane_rows {}
foreach signal $lane_signals {
  set row [list "``[lane_port N $signal]``" [lindex $pin([lane_port 0 $signal]) 2]]
  foreach lane {0 1 2 3} {
    lappend row [um [lindex $pin([lane_port $lane $signal]) 3]]
  }
  lappend lane_rows $row
}
set lane_centres [lmap name $lane_order {lindex $pin($name) 3}]
set lane_steps [lsort -real -unique [lmap west [lrange $lane_centres 0 end-1] east [lrange $lane_centres 1 end] {expr {$east - $west}}]]
set lane_span "from x = [um [lindex $lane_centres 0]] to [um [lindex $lane_centres end]] um"
if {[llength $lane_steps] == 1} {
  set lane_span "at a [um $lane_steps] um pitch $lane_span"
}

# Write the tables
set text ".. Generated by scripts/pin_table.tcl from [file tail $odb]. Write it again\n"
append text "   with make pin-table (PIN_ODB=<database> for a placed database) rather\n"
append text "   than by hand.\n\n"
append text [format "The die runs from (%s, %s) to (%s, %s) um.\n\n" \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
append text "South edge\n~~~~~~~~~~\n\n"
append text "The lane group holds [llength $lane_order] pins\n$lane_span,\n"
append text "in the deserializer's order. Each row gives one signal of the four lanes,\n"
append text "which stand west to east in lane order, and the rows follow each other\n"
append text "from west to east. Every x is the pin's centre, and every pin touches\n"
append text "y = 0.\n\n"
append text [table {Signal Layer "Lane 0 x (um)" "Lane 1 x (um)" "Lane 2 x (um)" "Lane 3 x (um)"} $lane_rows]
append text "\nThe other south pins, from west to east:\n\n"
append text [table {Pins Layer "x (um)" "Pitch (um)" Group} [lmap row [pin_rows south] {lrange $row 1 end}]]
append text "\nWest edge\n~~~~~~~~~\n\n"
append text "The west pins run from south to north. Every y is the pin's centre, and\n"
append text "every pin touches x = 0.\n\n"
append text [table {Pins Layer "y (um)" "Pitch (um)" Group} [lmap row [pin_rows west] {lrange $row 1 end}]]
append text "\nSupplies\n~~~~~~~~\n\n"
append text "Each supply is fed at both ends of every one of its straps, on the east\n"
append text "and west edges.\n\n"
append text [table {Net Layer Edges Straps "y (um)" "Pitch (um)" "Width (um)"} [lsort -index 0 $supply_rows]]
set channel [open $table_file w]
puts -nonewline $channel $text
close $channel
puts "pin_table: wrote $table_file"
