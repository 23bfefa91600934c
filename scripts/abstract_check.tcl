# Abstract check of the block as a placed macro

source flow/config.tcl
source scripts/handoff_ports.tcl

set lef_file $::env(ABSTRACT_LEF)
set work $::env(ABSTRACT_WORK)
file mkdir $work
set failures 0

proc fail {message} {
  puts "abstract_check: FAIL  $message"
  incr ::failures
}

if {![file readable $lef_file]} {
  puts "abstract_check: FAIL  $lef_file is missing"
  exit 1
}

# Sides of the block's pins by interface
set south_patterns {lane* lck* axis_* core_clk}
set west_patterns {apb_* pclk rst_* scan_* test_mode}

# Read the abstract and place it in a top whose ports carry the block's
# signal pins
read_lef $tech_lef
read_lef $cell_lef
read_lef $lef_file
set wrapper_file $work/molasse_evm_wrapper.v
set pins [write_wrapper $lef_file $wrapper_file]
read_verilog $wrapper_file
link_design molasse_evm_wrapper
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_block]
set master [$inst getMaster]
set width [$master getWidth]
set height [$master getHeight]
puts "abstract_check: [$master getName] is [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um with [dict size $pins] signal pins"

# Floor the top with a margin round the block and place the block in it.
# The margin is a whole number of met2 and met3 pitches, so that the pins
# keep the track grid that they were placed on inside the block.
set tech [ord::get_db_tech]
set met2_pitch [[$tech findLayer met2] getPitch]
set met3_pitch [[$tech findLayer met3] getPitch]
set grid $met2_pitch
while {$grid % $met3_pitch} {
  incr grid $met2_pitch
}
set margin [expr {int(ceil(50.0 * $dbu / $grid)) * $grid}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list 10 10 [expr {double($die_width) / $dbu - 10}] [expr {double($die_height) / $dbu - 10}]]
source $platform_dir/make_tracks.tcl
$inst setOrigin $margin $margin
$inst setOrient R0
$inst setPlacementStatus FIRM

# Check each signal pin's side and put a top-level pin across the margin
# from it on the same layer
set placed 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set side ""
  if {[$box yMin] == 0} {
    set side south
  } elseif {[$box xMin] == 0} {
    set side west
  }
  set expected ""
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} { set expected south }
  }
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} { set expected west }
  }
  if {$expected eq ""} {
    fail "$name belongs to no interface with a side"
    continue
  }
  if {$side ne $expected} {
    fail "$name is on the [expr {$side eq "" ? "inside" : $side}] of the block, not the $expected edge"
    set side $expected
  }
  set pin_width [expr {double([$box getDX]) / $dbu}]
  set pin_height [expr {double([$box getDY]) / $dbu}]
  if {$side eq "south"} {
    set x [expr {double($margin + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
    set y [expr {$pin_height / 2}]
  } else {
    set x [expr {$pin_width / 2}]
    set y [expr {double($margin + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height] -force_to_die_boundary
  incr placed
}
puts "abstract_check: $placed top-level pins placed across the margin"

# Check the supply pins: met5 straps across the whole block, free of any
# obstruction, so that the chip grid can join them at the east and west ends
set obstructed {}
foreach obstruction [$master getObstructions] {
  lappend obstructed [[$obstruction getTechLayer] getName]
}
foreach net_name {VDD VSS} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL"} {
    fail "no $net_name pin"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "met5" || [$box xMin] != 0 || [$box xMax] != $width} {
        fail "$net_name shape on $layer at ([$box xMin] [$box yMin]) does not cross the block on met5"
      }
      incr straps
    }
  }
  puts "abstract_check: $net_name has $straps straps"
  if {$straps < 2} {
    fail "$net_name has $straps straps"
  }
}
if {"met5" in $obstructed} {
  fail "met5 is obstructed, so the supply straps cannot be reached"
}

# Route every pin to its top-level pin
set_routing_layers -signal $signal_layers
if {[catch {global_route} message]} {
  puts "abstract_check: FAIL  global route: $message"
  exit 1
}
set drc_file $work/abstract_drc.rpt
file delete $drc_file
utl::teeStringBegin
set route_error [catch {detailed_route -output_drc $drc_file -droute_end_iter 10 -verbose 1} message]
set text [utl::teeStringEnd]
if {$route_error} {
  fail "detailed route: $message"
}

# Every pin must have access on the track grid, and every net must be
# routed with no violation
foreach line [regexp -all -inline -line {^.*DRT-(?:0419|0073).*$} $text] {
  fail "detailed route: $line"
}
set counts [regexp -all -inline {Number of violations = (\d+)} $text]
if {![llength $counts]} {
  fail "detailed route gave no violation count"
  set violations unknown
} else {
  set violations [lindex $counts end]
  if {$violations} {
    fail "$violations routing violations, listed in $drc_file"
  }
}
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] is not routed"
    continue
  }
  incr routed
}
puts "abstract_check: $routed of [llength [$block getNets]] nets routed, $violations violations"

if {$failures} {
  puts "abstract_check: FAIL  $failures failures"
  exit 1
}
puts "abstract_check: PASS  every signal pin on its edge and routed, supplies on met5 across the block"
