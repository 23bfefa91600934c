# Clock tree stages

# Stage of a tree cell, from the names that the tree builder gives
proc clock_stage {name master} {
  if {[string match *sdlclkp* $master]} {
    return gate
  }
  if {[regexp {_root_\d+$} $name]} {
    return trunk
  }
  if {[regexp {_h(\d+)_s\d+_\d+$} $name -> path] || [regexp {_h(\d+)_\d+$} $name -> path]} {
    return "level [string length $path]"
  }
  if {[regexp {_h\d+_\d+_\d+$} $name] || [regexp {_tap_\d+$} $name]} {
    return tap
  }
  if {[regexp {_leaf_\d+$} $name]} {
    return leaf
  }
  if {[regexp {_delay_\d+$} $name]} {
    return delay
  }
  if {[regexp {_macro_\d+_\d+$} $name]} {
    return "SRAM buffer"
  }
  return other
}

proc pin_arrival {iterm {edge rise}} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock_stages: [get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc pin_slew {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc clock_output {inst} {
  foreach pin {X Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc wire_share {name} {
  set net [get_nets $name]
  set wire [$net wire_capacitance [sta::cmd_scene] max]
  set pins [$net pin_capacitance [sta::cmd_scene] max]
  return [expr {$wire / max(1e-18, $wire + $pins)}]
}

proc stats {values} {
  if {![llength $values]} {
    return {0 0 0}
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Sum the delays of each stage along one sink's path, climbing from the
# sink to the port
proc path_stages {cells driver arrival} {
  set delays [dict create]
  set load_arrival $arrival
  while {$driver ne "port"} {
    set cell [dict get $cells $driver]
    set stage [dict get $cell stage]
    set parts [list "$stage cell" [expr {[dict get $cell output] - [dict get $cell input]}] \
      "$stage wire" [expr {$load_arrival - [dict get $cell output]}]]
    foreach {key delay} $parts {
      dict set delays $key [expr {([dict exists $delays $key] ? [dict get $delays $key] : 0.0) + $delay}]
    }
    set load_arrival [dict get $cell input]
    set driver [dict get $cell parent]
  }
  dict set delays port $load_arrival
  return $delays
}

# Write the delay of every stage of one clock's tree and the paths to its
# earliest and latest sinks
proc report_clock_stages {clock corner file} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set stage_order {trunk "level 1" "level 2" "level 3" "level 4" tap delay leaf gate "SRAM buffer" other}

  # Walk the tree from the port, cell by cell, following the edge that
  # reaches the sinks rising through any inverting stage. Antenna diodes on
  # the routed tree load it but are no stage.
  set nets [list [list $port_net port rise]]
  set sinks {}
  set cells {}
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net driver edge
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [clock_output $inst]
      set is_gate [string match *sdlclkp* [$master getName]]
      if {[$master isBlock] || ([$master isSequential] && !$is_gate) ||
          ($is_gate && [[$iterm getMTerm] getName] ne "CLK")} {
        lappend sinks [list $iterm [pin_arrival $iterm] $driver]
        continue
      }
      if {$output eq "NULL" && [string match *__diode* [$master getName]]} {
        continue
      }
      if {$output eq "NULL"} {
        error "clock_stages: $clock reaches [$inst getName] ([$master getName]), which is neither a tree cell nor a sink"
      }
      set name [$inst getName]
      set output_edge $edge
      if {[string match *inv* [$master getName]]} {
        set output_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set input [pin_arrival $iterm $edge]
      set arrival [pin_arrival $output $output_edge]
      set next [$output getNet]
      dict set cells $name [dict create stage [clock_stage $name [$master getName]] parent $driver \
        input $input output $arrival span [net_span $next] slew 0.0 wire_share [wire_share [$next getName]]]
      if {$driver ne "port"} {
        dict set cells $driver slew [expr {max([dict get $cells $driver slew], [pin_slew $iterm])}]
      }
      lappend nets [list $next $name $output_edge]
    }
  }
  foreach sink $sinks {
    lassign $sink iterm arrival driver
    if {$driver ne "port"} {
      dict set cells $driver slew [expr {max([dict get $cells $driver slew], [pin_slew $iterm])}]
    }
  }
  puts "clock_stages: $clock has [dict size $cells] tree cells and [llength $sinks] sinks"

  # Gather each stage's cells
  set groups [dict create]
  dict for {name cell} $cells {
    dict lappend groups [dict get $cell stage] $name
  }
  set report [open $file w]
  puts $report "Clock tree stages of $clock at the $corner corner, late rising arrivals in ns"
  puts $report ""
  puts $report "Each stage is its cells and the nets that they drive. Wire delay runs from a cell's output"
  puts $report "to the latest of its loads, and the span is the net's bounding box, width plus height. A stage"
  puts $report "is wire-dominated where wire makes up most of the capacitance that its cells drive."
  puts $report ""
  puts $report [format "%-12s %5s %15s %17s %17s %17s %8s %6s %s" stage cells "input arrival" \
    "cell min/mean/max" "wire min/mean/max" "span um mean/max" "slew ps" "wire C" dominated]
  foreach stage $stage_order {
    if {![dict exists $groups $stage]} continue
    set inputs {}
    set cell_delays {}
    set wire_delays {}
    set spans {}
    set slews {}
    set shares {}
    foreach name [dict get $groups $stage] {
      set cell [dict get $cells $name]
      lappend inputs [dict get $cell input]
      lappend cell_delays [expr {[dict get $cell output] - [dict get $cell input]}]
      lappend spans [dict get $cell span]
      lappend slews [dict get $cell slew]
      lappend shares [dict get $cell wire_share]
    }

    # Wire delay of each cell: its latest load
    set latest [dict create]
    dict for {name cell} $cells {
      set driver [dict get $cell parent]
      if {$driver ne "port" && [dict get $cells $driver stage] eq $stage} {
        dict set latest $driver [expr {max([dict get $cell input], [expr {[dict exists $latest $driver] ? [dict get $latest $driver] : -1e9}])}]
      }
    }
    foreach sink $sinks {
      lassign $sink iterm arrival driver
      if {$driver ne "port" && [dict get $cells $driver stage] eq $stage} {
        dict set latest $driver [expr {max($arrival, [expr {[dict exists $latest $driver] ? [dict get $latest $driver] : -1e9}])}]
      }
    }
    dict for {name arrival} $latest {
      lappend wire_delays [expr {$arrival - [dict get $cells $name output]}]
    }
    lassign [stats $inputs] low - high
    lassign [stats $cell_delays] cell_low cell_mean cell_high
    lassign [stats $wire_delays] wire_low wire_mean wire_high
    lassign [stats $spans] - span_mean span_high
    lassign [stats $shares] - share
    puts $report [format "%-12s %5d %7.3f-%-7.3f %5.3f/%5.3f/%5.3f %5.3f/%5.3f/%5.3f %8.0f/%-8.0f %8.1f %5.0f%% %s" \
      $stage [llength [dict get $groups $stage]] $low $high $cell_low $cell_mean $cell_high \
      $wire_low $wire_mean $wire_high $span_mean $span_high [expr {1000 * [tcl::mathfunc::max {*}$slews]}] \
      [expr {100 * $share}] [expr {$share >= 0.5 ? "wire" : "buffer"}]]
  }

  # Earliest and latest register, stage by stage
  set ordered {}
  foreach sink $sinks {
    if {[lindex $sink 2] ne "port"} {
      lappend ordered $sink
    }
  }
  set ordered [lsort -real -index 1 $ordered]
  set first [lindex $ordered 0]
  set last [lindex $ordered end]
  set early [path_stages $cells [lindex $first 2] [lindex $first 1]]
  set late [path_stages $cells [lindex $last 2] [lindex $last 1]]
  puts $report ""
  puts $report "Paths to the earliest and latest sink"
  foreach sink [list $first $last] label {earliest latest} {
    set iterm [lindex $sink 0]
    puts $report [format "  %-9s %s/%s at %.3f ns" $label [[$iterm getInst] getName] [[$iterm getMTerm] getName] [lindex $sink 1]]
  }
  puts $report ""
  puts $report [format "%-20s %9s %9s %9s" "stage" earliest latest difference]
  set keys {port}
  foreach stage $stage_order {
    lappend keys "$stage cell" "$stage wire"
  }
  foreach key $keys {
    if {![dict exists $early $key] && ![dict exists $late $key]} continue
    set a [expr {[dict exists $early $key] ? [dict get $early $key] : 0.0}]
    set b [expr {[dict exists $late $key] ? [dict get $late $key] : 0.0}]
    puts $report [format "%-20s %9.3f %9.3f %9.3f" $key $a $b [expr {$b - $a}]]
  }
  puts $report [format "%-20s %9.3f %9.3f %9.3f" total [lindex $first 1] [lindex $last 1] [expr {[lindex $last 1] - [lindex $first 1]}]]

  # Spread that each stage adds: the range of the sinks' delay through it
  puts $report ""
  puts $report "Spread of each stage's delay over the sinks that it serves, cells and wires together"
  puts $report ""
  puts $report [format "%-12s %9s %9s %9s" stage min max range]
  set totals [dict create]
  foreach sink $sinks {
    set delays [path_stages $cells [lindex $sink 2] [lindex $sink 1]]
    foreach stage [concat port $stage_order] {
      set sum ""
      foreach key [list $stage "$stage cell" "$stage wire"] {
        if {[dict exists $delays $key]} {
          set sum [expr {($sum eq "" ? 0.0 : $sum) + [dict get $delays $key]}]
        }
      }
      if {$sum ne ""} {
        dict lappend totals $stage $sum
      }
    }
  }
  foreach stage [concat port $stage_order] {
    if {$stage ne "port" && ![dict exists $groups $stage]} continue
    lassign [stats [dict get $totals $stage]] low - high
    puts $report [format "%-12s %9.3f %9.3f %9.3f" $stage $low $high [expr {$high - $low}]]
  }
  close $report
}

# Write the clock arrival at the registers on port paths of one clock,
# against the mean arrival that the port budgets count from
proc report_port_registers {clock corner file} {
  # Take the register names from each query at once, and time them only
  # afterwards, because a new query or timing update frees the paths
  set names {}
  foreach side {inputs outputs} {
    if {$side eq "inputs"} {
      set paths [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 10]
    }
    foreach path $paths {
      foreach pin [list [$path pin] [[[$path path] start_path] pin]] {
        set name [get_full_name $pin]
        if {[string first / $name] >= 0} {
          dict set names [file dirname $name] 1
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/CLK]
    if {$clock_pin ne "" && $clock in [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
      dict set pins [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]
    }
  }
  set mean [mean_clock_arrival $clock $corner]
  set report [open $file a]
  puts $report ""
  puts $report [format "Port registers of %s: %d clock pins, mean arrival of every register %.3f ns" $clock [dict size $pins] $mean]
  puts $report ""
  puts $report [format "%-60s %9s %9s" pin arrival "from mean"]
  set worst 0.0
  foreach {pin arrival} [lsort -stride 2 -index 1 -real [dict get $pins]] {
    set offset [expr {$arrival - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) >= 0.3} {
      puts $report [format "%-60s %9.3f %+9.3f" $pin $arrival $offset]
    }
  }
  puts $report [format "%-60s %9s %9.3f" "largest offset from the mean" "" $worst]
  close $report
}
