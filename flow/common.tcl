# Molasse-EVM flow procedures

proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::lib_slow
  read_liberty -corner fast $::lib_fast
  foreach sram $::srams {
    read_liberty -corner slow $::kit_copy_dir/${sram}_TT_1p8V_25C.lib
    read_liberty -corner fast $::kit_copy_dir/${sram}_TT_1p8V_25C.lib
  }
}

proc set_flow_options {} {
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Stop on any warning while reading constraints, such as a name that
# matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  if {[regexp {WARNING STA-\d+} $text]} {
    error "flow: $sdc gave warnings"
  }
}

proc load_stage {odb} {
  read_db $odb
  read_libraries
  set_flow_options
  read_constraints constraints/func.sdc
  free_scan_enable
}

# Time scan_en as a live input in the flow, so that the resizer buffers its
# net and repairs hold on shift paths. Sign-off holds it by case analysis in
# each mode.
proc free_scan_enable {} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable

  # Count from the registers' mean clock arrival like the other ports, or
  # the tree's whole latency shows up as a hold miss on every scan flop
  set_input_delay {*}[at_mean_arrival core_clk] 0.0 $scan_enable

  # Bound scan_en by the test period instead of the core period. The tester
  # changes it on the 50 ns test clock with 40% of the period as its port
  # budget, which leaves 30 ns to every scan flop and clock gate.
  set_max_delay 30.0 -from $scan_enable
}

proc save_stage {odb} {
  write_db $odb
  puts "flow: wrote $odb"
}

# Stop on a supply pin that no global connection reaches
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
      }
    }
  }
  if {$open} {
    error "flow: $open supply pins unconnected"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} {
    error "flow: check_setup is not clean"
  }
  puts "flow: every endpoint is constrained"
}

# Stop on a macro outside the core, off the grid, turned or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "flow: macro $name is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      error "flow: macro $name is [$inst getOrient], not R0"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "flow: macro $name leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      error "flow: macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "flow: macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "flow: [expr {[llength $boxes] / 2}] macros are legal"
}

# Find an instance by its plain name; the netlist reader keeps the escapes
# of the generate-block brackets
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "flow: no instance $name"
  }
  return $inst
}

# Unit of an instance: the top-level instance that holds it
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  regexp {^([^./]+)} $name -> unit
  return $unit
}

# Write setup slack per path group and per unit, and the worst paths grouped
# by the unit of their endpoint
proc report_setup_by_unit {file count} {
  set report [open $file w]
  puts $report [format "%-12s %9s %11s %9s" group WNS TNS failing]
  foreach group [concat [lsort [lmap clock [all_clocks] {get_name $clock}]] {{path delay} asynchronous}] {
    set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set tns 0.0
    foreach path $paths { set tns [expr {$tns + [$path slack]}] }
    set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : 0.0}]
    puts $report [format "%-12s %9.3f %11.2f %9d" $group [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] [llength $paths]]
  }

  # Failing endpoints by unit
  set failing {}
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set unit [unit_of [get_full_name [$path pin]]]
    dict incr failing $unit
    if {![dict exists $worst $unit] || [$path slack] < [dict get $worst $unit]} {
      dict set worst $unit [$path slack]
    }
  }
  puts $report ""
  puts $report [format "%-14s %9s %9s" unit WNS failing]
  foreach unit [lsort [dict keys $failing]] {
    puts $report [format "%-14s %9.3f %9d" $unit [sta::time_sta_ui [dict get $worst $unit]] [dict get $failing $unit]]
  }

  # Worst paths, one per endpoint, grouped by endpoint unit
  set rows {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    lappend rows [list [unit_of $end] [sta::time_sta_ui [$path slack]] [unit_of $start] $start $end]
  }
  set rows [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
  puts $report ""
  puts $report "$count worst paths by endpoint unit"
  set previous ""
  foreach row [lsort -index 0 $rows] {
    lassign $row unit slack start_unit start end
    if {$unit ne $previous} {
      puts $report "$unit"
      set previous $unit
    }
    puts $report [format "  %8.3f  %s -> %s" $slack $start $end]
  }
  close $report
  puts "flow: setup by unit in $file\n[exec cat $file]"
}

# Run repair_design with the SRAM pin drivers open to it, because the
# resizer cannot buffer a net whose load is dont_touch (RSZ-3006), and stop
# if it changed a driver's size
proc repair_design_around_pin_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *.u_pin* [$inst getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend drivers $inst
    }
  }
  repair_design_with_test_mode
  foreach inst $drivers {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__buf_16"} {
      error "flow: repair_design changed [$inst getName] to [[$inst getMaster] getName]"
    }
    $inst setDoNotTouch 1
  }
}

# Run repair_antennas with the dont_touch nets open to it, because a diode
# on an SRAM read-data pin net stops it (ODB-0373), and keep them after
proc repair_antennas_on_every_net {args} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend nets $net
    }
  }
  repair_antennas {*}$args
  foreach net $nets {
    $net setDoNotTouch 1
  }
}

# Run repair_design with test_mode free, because case analysis holds it in
# both modes and the resizer then leaves its net alone: run r009 had 2.07 ns
# of slew at the reset bypass multiplexers. Only for this step, since a free
# test_mode times every reset port into the asynchronous resets.
proc repair_design_with_test_mode {} {
  set test_mode [get_ports test_mode]
  unset_case_analysis $test_mode
  repair_design
  set_case_analysis 0 $test_mode
}

# Split loads {iterm x y} by location, halving the longer side at the median,
# until each group holds at most $size loads within $span dbu
proc split_loads {loads size span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_loads [lrange $sorted $half end] $size $span]]
}

# Build a buffer tree on a net of many loads: group the loads by location,
# put a buffer at the centre of each group and repeat on those buffers, with
# three times the span a level, until the driver has at most $size loads
proc build_fanout_tree {net_name cell size span prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "flow: no net $net_name for a fanout tree"
  }
  set span [expr {round($span * $dbu)}]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend loads [list $iterm $x $y]
    }
    if {$level > 0 && [llength $loads] <= $size} break
    set groups [split_loads $loads $size $span]
    puts "flow: $net_name level $level, [llength $loads] loads in [llength $groups] groups"
    set index 0
    foreach group $groups {
      set pins {}
      set x 0
      set y 0
      foreach load $group {
        lassign $load iterm load_x load_y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {$x / double([llength $group]) / $dbu}]
      set y [expr {$y / double([llength $group]) / $dbu}]
      insert_buffer -net $net_name -load_pins $pins -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${prefix}_${level}_$index -net_name ${prefix}_${level}_${index}_net
      incr index
    }
    set span [expr {$span * 3}]
    incr level
  }
}
