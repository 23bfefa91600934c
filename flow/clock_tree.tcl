# Clock tree construction

# Split a list of {item x y} into groups of at most size items, and at most
# extent um across where one is given, halving the longer side of the
# bounding box each time, so that every group is compact
proc bisect {items size {extent 0}} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$extent > 0 && $width + $height > $extent * $::clock_dbu}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && !$wide)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
    [bisect [lrange $sorted $half end] $size $extent]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a point out of every macro and its halo, to the side nearest the
# point or, where a second point is given, to the side nearest that one,
# and into the core
proc outside_macros {x y {toward {}}} {
  set block [ord::get_db_block]
  set halo [expr {round(($::macro_halo + 3.0) * $::clock_dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
      [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
    if {[llength $toward]} {
      lassign $toward to_x to_y
      set moves [lmap move $moves {
        lassign $move distance move_x move_y
        list [expr {abs($move_x - $to_x) + abs($move_y - $to_y)}] $move_x $move_y
      }]
    }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {max([$core xMin] + 10000, min([$core xMax] - 10000, $x))}]
  set y [expr {max([$core yMin] + 5000, min([$core yMax] - 5000, $y))}]
  return [list $x $y]
}

# Place a clock buffer at a point, driving a new net that reaches the given
# input pins, and return its input pin
set clock_toward {}
proc clock_buffer {name master point loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [outside_macros {*}$point $::clock_toward] x y
  set cell [$inst getMaster]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  $output connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr ::clock_buffers
  return [$inst findITerm A]
}

# Give a clock gate the largest size and place it at the centre of one
# group of its registers. The first group keeps the gate, and each further
# group gets a copy with the same enable, so that every gate drives few
# registers and sits at the same depth as a leaf buffer.
proc clock_gate_copy {gate index group} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_gate_cell]
  if {$index == 0} {
    $gate swapMaster $master
    set copy $gate
  } else {
    set copy [odb::dbInst_create $block $master [$gate getName]_copy_$index]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
    set net [odb::dbNet_create $block [$gate getName]_copy_${index}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
  }
  lassign [centroid $group] x y
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  return $copy
}

# Drive loads at one point from another, with a repeater at every spacing
# along an L-shaped path, horizontal first. An inverting branch has one
# segment, so that every level keeps its polarity. Return the first
# driver's input.
proc clock_branch {name master from to loads} {
  lassign $from x1 y1
  lassign $to x2 y2
  set horizontal [expr {abs($x2 - $x1)}]
  set length [expr {$horizontal + abs($y2 - $y1)}]
  set spacing [expr {round($::clock_repeater_spacing * $::clock_dbu)}]
  set segments [expr {max(1, int(ceil(double($length) / $spacing)))}]
  if {[string match *inv* $master]} {
    set segments 1
  }
  for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
    set distance [expr {$length * $segment / $segments}]
    if {$distance <= $horizontal} {
      set point [list [expr {$x1 + ($x2 > $x1 ? 1 : -1) * $distance}] $y1]
    } else {
      set point [list $x2 [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($distance - $horizontal)}]]
    }
    set loads [list [clock_buffer ${name}_$segment $master $point $loads]]
  }
  return [lindex $loads 0]
}

# Points of an H-tree: the four corners of a box around each point, halving
# the box at each level
proc h_tree_points {centre step_x step_y depth} {
  if {$depth == 0} {
    return [list $centre]
  }
  lassign $centre x y
  set points {}
  foreach dx {-1 1} {
    foreach dy {-1 1} {
      lappend points {*}[h_tree_points [list [expr {$x + $dx * $step_x}] [expr {$y + $dy * $step_y}]] \
        [expr {$step_x / 2}] [expr {$step_y / 2}] [expr {$depth - 1}]]
    }
  }
  return $points
}

# Inputs at one H-tree node: a branch driver toward each child that has
# loads, named by the node's path, with one more in parallel for every few
# loads, so that every branch of a level carries about the same load. Above
# the tap points, each group of tap loads gets a branch driver of its own
# that ends at the group's centre, so that no tap buffer adds a stage.
proc h_tree_node {clock point step_x step_y depth path} {
  if {$depth == 0} {
    return [clock_tap $clock $point $path]
  }
  lassign $point x y
  set inputs {}
  set child 0
  foreach dx {-1 1} {
    foreach dy {-1 1} {
      set child_point [list [expr {$x + $dx * $step_x}] [expr {$y + $dy * $step_y}]]
      if {$depth == 1} {
        if {[dict exists $::clock_tap_loads $child_point]} {
          set index 0
          foreach group [bisect [dict get $::clock_tap_loads $child_point] $::clock_tap_fanout] {
            lappend inputs [clock_branch ${clock}_h$path${child}_$index $::clock_trunk_cell $point [centroid $group] \
              [lmap item $group { lindex $item 0 }]]
            incr index
            incr ::clock_taps
          }
        }
      } else {
        set loads [h_tree_node $clock $child_point [expr {$step_x / 2}] [expr {$step_y / 2}] \
          [expr {$depth - 1}] $path$child]
        if {![llength $loads]} {
          incr child
          continue
        }
        set items [lmap load $loads { list $load {*}[iterm_location $load] }]
        set parallel [expr {int(ceil(double([llength $items]) / $::clock_level_fanout))}]
        set index 0
        set ::clock_toward [expr {$path eq "" ? $child_point : {}}]
        foreach group [bisect $items [expr {int(ceil(double([llength $items]) / $parallel))}]] {
          lappend inputs [clock_branch ${clock}_h$path${child}_s$index $::clock_level_cell $point $child_point \
            [lmap item $group { lindex $item 0 }]]
          incr index
        }
        set ::clock_toward {}
      }
      incr child
    }
  }
  return $inputs
}

# Inputs at the single tap point of a tree without H-tree: tap buffers
# over its leaves and gates
proc clock_tap {clock point path} {
  set inputs {}
  set index 0
  foreach group [bisect [dict get $::clock_tap_loads $point] $::clock_tap_fanout] {
    lappend inputs [clock_buffer ${clock}_tap_$index $::clock_trunk_cell $point \
      [lmap item $group { lindex $item 0 }]]
    incr index
    incr ::clock_taps
  }
  return $inputs
}

# Build one clock's tree from its port. Registers are grouped into leaves,
# and leaf buffers and small clock gates hang from tap buffers. The taps sit
# at the ends of an H-tree of the given depth around the core centre or,
# with depth 0, at the centre of the sinks. A gate with many registers drives
# them through leaf buffers of its own and hangs one level higher, beside its
# tap buffers.
proc build_clock_tree {clock depth} {
  set block [ord::get_db_block]
  set ::clock_toward {}
  set ::clock_dbu [$block getDbUnitsPerMicron]
  set ::clock_buffers 0
  set ::clock_taps 0
  set port_net [[$block findBTerm $clock] getNet]
  set gate_master [[ord::get_db] findMaster $::clock_gate_cell]

  # Sort the sinks of the port net
  set registers {}
  set leaf_items {}
  set gates 0
  set copies 0
  set macros 0
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *sdlclkp* [$master getName]]} {
      set gated {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend gated [list $load {*}[iterm_location $load]]
        }
      }
      set index 0
      foreach group [bisect $gated $::clock_gate_fanout $::clock_gate_extent] {
        set gate [clock_gate_copy $inst $index $group]
        lappend leaf_items [list [$gate findITerm CLK] {*}[centroid $group]]
        incr index
      }
      incr gates
      incr copies $index
    } elseif {[$master isBlock]} {
      set point [iterm_location $iterm]
      set name ${clock}_macro_[incr macros]
      set input $iterm
      set stage [llength $::clock_macro_cells]
      foreach cell [lreverse $::clock_macro_cells] {
        set input [clock_buffer ${name}_[incr stage -1] $cell $point [list $input]]
      }
      lappend leaf_items [list $input {*}$point]
    } elseif {[$master isSequential]} {
      lappend registers [list $iterm {*}[iterm_location $iterm]]
    } else {
      error "clock_tree: $clock reaches [$inst getName] ([$master getName]), which is neither a register nor a gate"
    }
  }
  puts [format "clock_tree: %s has %d registers, %d macro pins, and %d gates in %d copies" \
    $clock [llength $registers] $macros $gates $copies]

  # Leaves
  set index 0
  foreach group [bisect $registers $::clock_leaf_size $::clock_leaf_extent] {
    set point [centroid $group]
    set cell $::clock_leaf_cell
    foreach {count small} $::clock_small_leaves {
      if {[llength $group] <= $count} {
        set cell $small
        break
      }
    }
    lappend leaf_items [list [clock_buffer ${clock}_leaf_$index $cell $point \
      [lmap item $group { lindex $item 0 }]] {*}$point]
    incr index
  }
  puts "clock_tree: $clock has $index leaf buffers"

  # Tap points: the ends of the H-tree, or the centre of the sinks
  set core [$block getCoreArea]
  set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set step_x [expr {([$core xMax] - [$core xMin]) / 4}]
  set step_y [expr {([$core yMax] - [$core yMin]) / 4}]
  if {$depth == 0} {
    set centre [centroid $leaf_items]
  }
  set taps [h_tree_points $centre $step_x $step_y $depth]
  if {[string match *inv* $::clock_level_cell] && $depth > 0 && $depth % 2 == 0} {
    error "clock_tree: an H-tree of depth $depth would invert the clock"
  }

  # Give each leaf buffer and gate to its nearest tap point
  set ::clock_tap_loads [dict create]
  foreach item $leaf_items {
    lassign $item iterm x y
    set best ""
    set best_distance -1
    foreach point $taps {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    dict lappend ::clock_tap_loads $best $item
  }

  # Taps and the H-tree above them. Where the core centre falls in a macro,
  # each first-level buffer goes to the macro's side that faces its branch.
  # With all of them on the nearest side, the branches to the far side were
  # longer by the macro's height, and those carried most of the loads.
  set inputs [h_tree_node $clock $centre $step_x $step_y $depth ""]
  puts "clock_tree: $clock has $::clock_taps tap groups under [llength $taps] tap points"

  # Root buffer beside the port, driving the first level
  set die [$block getDieArea]
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set offset [expr {round($::root_buffer_height * $::clock_dbu)}]
  if {[$port_box xMin] <= [$die xMin]} {
    set root_point [list [expr {[$core xMin] + $offset}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  } else {
    set root_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$core yMin] + $offset}]]
  }
  [clock_branch ${clock}_root $::clock_trunk_cell $root_point $centre $inputs] connect $port_net
  puts "clock_tree: $clock built with $::clock_buffers buffers"
}

# Load pins on the net of an output
proc sink_pins {iterm} {
  set pins {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  return $pins
}

# Leaf buffers and gate copies of one clock, each with its input and output
proc clock_leaves {clock} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${clock}_leaf_\\d+\$" [$inst getName]]} {
      lappend cells [list $inst A X]
    } elseif {[string match *sdlclkp* [[$inst getMaster] getName]] &&
              $clock in [lmap found [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $found}]} {
      lappend cells [list $inst CLK GCLK]
    }
  }
  return $cells
}

# Give a leaf buffer the next larger size where the slew at its registers
# is over the leaf limit at the slow corner. Gate copies keep their size.
proc size_clock_leaves {clock} {
  set db [ord::get_db]
  set larger 0
  set over 0
  foreach item [clock_leaves $clock] {
    lassign $item inst input output
    set pins [sink_pins [$inst findITerm $output]]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
    if {$slew <= $::clock_leaf_slew} continue
    set index [lsearch -exact $::clock_leaf_sizes [[$inst getMaster] getName]]
    if {$index < 0} continue
    if {$index == [llength $::clock_leaf_sizes] - 1} {
      incr over
      continue
    }
    $inst swapMaster [$db findMaster [lindex $::clock_leaf_sizes [expr {$index + 1}]]]
    incr larger
  }
  puts "clock_tree: $clock has $larger leaf buffers sized up for slew, $over over the limit at the largest size"
}

# Put a small buffer ahead of every leaf buffer or gate copy whose registers
# come more than the margin before the mean arrival of the tree. Resizing
# such a leaf does not serve: a clkbuf_2 with one register is no slower
# than a clkbuf_4, and a smaller gate breaks the slew limit.
proc delay_early_leaves {clock} {
  set cells [clock_leaves $clock]
  set means {}
  set all {}
  foreach item $cells {
    lassign $item inst input output
    set arrivals [lmap pin [sink_pins [$inst findITerm $output]] {get_property $pin arrival_max_rise}]
    lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend all {*}$arrivals
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set index 0
  foreach item $cells mean $means {
    lassign $item inst input output
    if {$mean >= $target - $::clock_early_margin} continue
    set iterm [$inst findITerm $input]
    set net [$iterm getNet]
    [clock_buffer ${clock}_delay_$index $::clock_delay_cell [iterm_location $iterm] [list $iterm]] connect $net
    incr index
  }
  puts [format "clock_tree: %s mean arrival %.3f ns, %d of %d leaves and gates delayed" $clock $target $index [llength $cells]]
}
