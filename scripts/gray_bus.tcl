# Gray pointer bus spread and delay

source flow/config.tcl
source flow/common.tcl

set odb $::env(GRAY_ODB)
set corner $::env(GRAY_CORNER)
set report_file $::env(GRAY_REPORT)
set spef [expr {[info exists ::env(GRAY_SPEF)] ? $::env(GRAY_SPEF) : ""}]
set libraries [dict create slow $lib_slow fast $lib_fast]
if {![dict exists $libraries $corner]} {
  error "gray_bus: corner $corner is neither slow nor fast"
}

# Limits of the specification in ns
set spread_limit 1.0
set delay_limit 6.5
set bus_count 8
set bus_width 5

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "gray_bus: FAIL  $message"
}

# Read one arrival property, or nothing when the pin has none
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# List the clock tree drivers from the root to a register clock pin, each
# with the difference of its late and early arrival
proc clock_drivers {clock_pin} {
  set drivers {}
  set pin $clock_pin
  while {$pin ne ""} {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set late [arrival $driver arrival_max_rise]
    set early [arrival $driver arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      break
    }
    set drivers [linsert $drivers 0 [list [get_full_name $driver] [expr {$late - $early}]]]
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver]] {
      if {[get_property $input direction] eq "input" && [llength [get_property $input clocks]]} {
        set pin $input
      }
    }
  }
  return $drivers
}

# Load one corner only, so that every arrival belongs to it
if {$spef ne "" && ![file readable $spef]} {
  puts "gray_bus: FAIL  SPEF $spef is missing"
  exit 1
}
puts "gray_bus: reading $odb at the $corner corner"
read_db $odb
define_corners $corner
read_liberty -corner $corner [dict get $libraries $corner]
foreach sram $srams {
  read_liberty -corner $corner $kit_copy_dir/${sram}_TT_1p8V_25C.lib
}
set_flow_options
read_constraints constraints/func.sdc

# Keep the clocks' relation out of the log. The pointer paths are bounded by
# a path delay that ignores it, and the clocks share no common period.
suppress_message STA 1010

# Propagate every clock that has a tree. A clock port that still drives its
# sinks directly has none, and its edge stays ideal with no insertion delay.
set block [ord::get_db_block]
set ideal_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_net [[$block findBTerm $name] getNet]
  set loads [llength [$port_net getITerms]]
  if {$loads > 16} {
    lappend ideal_clocks $name
    puts "gray_bus: $name port drives $loads pins with no tree, so its edge stays ideal"
  } else {
    set_propagated_clock $clock
  }
}

# Annotate the corner's extracted parasitics, or estimate them from placement
if {$spef ne ""} {
  utl::teeStringBegin
  read_spef $spef
  set text [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $text]} {
    fail "SPEF $spef does not match the database"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach word [regexp -all -inline {\S+} [sta::redirect_string_end]] {
    dict set unannotated $word 1
  }
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "gray_bus: parasitics from $parasitics"

# Map every register clock pin to its clock
set pin_clock {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set pin_clock [get_full_name $pin] [get_name $clock]
  }
}

# Collect the first stages of every sync_2ff inside a generate loop. Each
# loop is one bus, and its index is the bit.
set buses {}
set single 0
foreach cell [get_cells -quiet *.stage1_reg] {
  set name [string map {\\ ""} [get_full_name $cell]]
  if {[regexp {^(.+)\.(g_\w+)\[(\d+)\]\.\w+\.stage1_reg$} $name -> owner loop bit]} {
    dict set buses "$owner.$loop" $bit $cell
  } else {
    incr single
  }
}
puts "gray_bus: [dict size $buses] buses found, $single single-bit synchronizers left aside"
if {[dict size $buses] != $bus_count} {
  fail "[dict size $buses] pointer buses found, expected $bus_count"
}

# Measure every bit from its launching register to the first stage's D pin
set rows {}
set bare_drivers {}
dict for {bus bits} $buses {
  if {[dict size $bits] != $bus_width} {
    fail "$bus has [dict size $bits] bits, expected $bus_width"
  }
  foreach bit [lsort -integer [dict keys $bits]] {
    set cell [dict get $bits $bit]
    set capture [string map {\\ ""} [get_full_name $cell]]
    set d_pin ""
    set capture_clock ""
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_full_name $pin]
      if {[string match */D $pin_name]} {
        set d_pin $pin
      }
      if {[dict exists $pin_clock $pin_name]} {
        set capture_clock [dict get $pin_clock $pin_name]
        set capture_arrival [arrival $pin arrival_max_rise]
      }
    }
    if {$d_pin eq "" || $capture_clock eq ""} {
      fail "$capture has no D pin or no clock"
      continue
    }

    # Find the launching register among the startpoints of the D pin
    set launchers {}
    foreach path_end [find_timing_paths -to $d_pin -path_delay max -unconstrained \
                        -group_path_count 20 -endpoint_path_count 20] {
      set launched 0
      foreach pin [[$path_end path] pins] {
        if {[info exists unannotated] && [dict exists $unannotated [get_full_name $pin]]} {
          dict set bare_drivers [get_full_name $pin] 1
        }
        if {!$launched && [dict exists $pin_clock [get_full_name $pin]]} {
          dict set launchers [get_full_name $pin] $pin
          set launched 1
        }
      }
    }
    if {[dict size $launchers] != 1} {
      fail "$capture bit $bit has [dict size $launchers] launching registers, expected one"
      continue
    }
    set clock_pin [lindex [dict values $launchers] 0]
    set clock_pin_name [get_full_name $clock_pin]
    set launch_clock [dict get $pin_clock $clock_pin_name]
    set launch [string map {\\ ""} [get_full_name [get_cells -of_objects $clock_pin]]]
    if {$launch_clock eq $capture_clock} {
      fail "$capture bit $bit is launched on its own clock $launch_clock"
    }

    # Late arrivals are the later of rise and fall, early arrivals the
    # earlier, each with its own derate
    set late_rise [arrival $d_pin arrival_max_rise]
    set late_fall [arrival $d_pin arrival_max_fall]
    set early_rise [arrival $d_pin arrival_min_rise]
    set early_fall [arrival $d_pin arrival_min_fall]
    if {$late_rise eq "" || $late_fall eq "" || $early_rise eq "" || $early_fall eq ""} {
      fail "$capture bit $bit has no arrival from $launch"
      continue
    }
    set late [expr {max($late_rise, $late_fall)}]
    set early [expr {min($early_rise, $early_fall)}]

    # Take the launching edge's insertion delay, zero on an ideal clock
    if {$launch_clock in $ideal_clocks} {
      set insertion_late 0.0
      set insertion_early 0.0
      set drivers {}
    } else {
      set drivers [clock_drivers $clock_pin]
      set insertion_late [arrival $clock_pin arrival_max_rise]
      set insertion_early [arrival $clock_pin arrival_min_rise]
      if {$insertion_late eq "" || $insertion_early eq ""} {
        fail "$launch has no clock arrival"
        continue
      }
    }

    if {$capture_clock in $ideal_clocks} {
      set capture_arrival ""
    }

    lappend rows [list $bus $bit $launch $launch_clock $capture $capture_clock \
      $insertion_late $late $early [expr {$late - $insertion_late}] [expr {$early - $insertion_early}] \
      $clock_pin $d_pin $drivers $capture_arrival]
  }
}

if {[dict size $bare_drivers]} {
  foreach driver [lrange [dict keys $bare_drivers] 0 19] {
    puts "gray_bus: $driver drives a net with no parasitics in the SPEF"
  }
  fail "[dict size $bare_drivers] drivers on the pointer paths have no parasitics in the SPEF"
}

# Write each bus with its bits, then its spread and longest delay
set lines {}
lappend lines "Gray pointer buses at the $corner corner, at the D pins of the first synchronizer stages" ""
lappend lines "Parasitics: $parasitics"
if {[llength $ideal_clocks]} {
  lappend lines "Ideal clocks, with no insertion delay: [join $ideal_clocks {, }]"
} else {
  lappend lines "Clocks: propagated"
}
lappend lines \
  "Arrivals count from the launching clock's source edge. Late figures take the later of rise" \
  "and fall with the late derate, early figures the earlier with the early derate. The spread" \
  "is the largest late arrival of one bit less the early arrival of another, with the derate" \
  "on their launching registers' common clock path credited back. Delay runs from the" \
  "launching register's clock pin, without its insertion delay."
set summary {}
set worst_paths {}
dict for {bus bits} $buses {
  set bus_rows [lsearch -all -inline -index 0 -exact $rows $bus]
  lappend lines ""
  if {![llength $bus_rows]} {
    lappend lines "$bus: no bit measured  FAIL"
    lappend summary [list $bus - - "" "" "" FAIL]
    continue
  }
  lassign [lindex $bus_rows 0] - - launch launch_clock - capture_clock
  regsub {\[\d+\]_reg$} $launch {} source
  lappend lines "$source ($launch_clock to $capture_clock)"
  lappend lines [format "  %3s  %-36s %-54s %9s %7s %7s %9s %9s" bit "launching register" "first stage" \
    insertion late early "delay max" "delay min"]
  foreach row $bus_rows {
    lassign $row - bit launch - capture - insertion late early delay_late delay_early
    lappend lines [format "  %3d  %-36s %-54s %9.3f %7.3f %7.3f %9.3f %9.3f" $bit $launch $capture \
      $insertion $late $early $delay_late $delay_early]
  }
  set lates [lmap row $bus_rows {lindex $row 7}]
  set delays [lmap row $bus_rows {lindex $row 9}]
  set captures [lmap row $bus_rows {lindex $row 14}]

  # Take every ordered pair of bits, one late and one early, and credit back
  # the derate on the clock path that their launching registers share
  set spread 0.0
  foreach row $bus_rows {
    foreach other $bus_rows {
      if {$other eq $row} continue
      set credit 0.0
      foreach driver [lindex $row 13] other_driver [lindex $other 13] {
        if {[lindex $driver 0] ne [lindex $other_driver 0]} break
        set credit [lindex $driver 1]
      }
      set spread [expr {max($spread, [lindex $row 7] - [lindex $other 8] - $credit)}]
    }
  }
  set late_spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
  set delay [tcl::mathfunc::max {*}$delays]
  set ok [expr {$spread <= $spread_limit && $delay <= $delay_limit && [llength $bus_rows] == $bus_width}]
  if {!$ok} {
    fail "$source spread [format %.3f $spread] ns, delay [format %.3f $delay] ns"
  }
  set result [expr {$ok ? "pass" : "FAIL"}]
  lappend lines [format "  spread %.3f ns (late arrivals alone %.3f ns) against %.1f ns, longest delay %.3f ns against %.1f ns  %s" \
    $spread $late_spread $spread_limit $delay $delay_limit $result]
  if {"" ni $captures} {
    lappend lines [format "  first-stage clock skew %.3f ns, not checked" \
      [expr {[tcl::mathfunc::max {*}$captures] - [tcl::mathfunc::min {*}$captures]}]]
  }
  lappend summary [list $source $launch_clock $capture_clock $spread $delay $late_spread $result]

  # Keep the full path of the latest bit
  set worst [lindex [lsort -real -decreasing -index 7 $bus_rows] 0]
  sta::redirect_string_begin
  report_checks -from [lindex $worst 11] -to [lindex $worst 12] -path_delay max -unconstrained \
    -format full_clock_expanded -fields {slew cap}
  append worst_paths [sta::redirect_string_end]
}

# Summary table and worst figures
lappend lines "" [format "%-28s %-9s %-9s %7s %7s %9s  %s" bus from to spread delay "late only" result]
foreach line $summary {
  lassign $line source from to spread delay late_spread result
  if {$spread eq ""} {
    lappend lines [format "%-28s %-9s %-9s %7s %7s %9s  %s" $source $from $to - - - $result]
  } else {
    lappend lines [format "%-28s %-9s %-9s %7.3f %7.3f %9.3f  %s" $source $from $to $spread $delay $late_spread $result]
  }
}
set measured [lsearch -all -inline -not -index 3 -exact $summary ""]
if {[llength $measured]} {
  set widest [lindex [lsort -real -decreasing -index 3 $measured] 0]
  set longest [lindex [lsort -real -decreasing -index 4 $measured] 0]
  lappend lines "" "Worst figures"
  lappend lines [format "%-6s %7s  %-28s %7s  %s" corner spread bus delay bus]
  lappend lines [format "%-6s %7.3f  %-28s %7.3f  %s" $corner [lindex $widest 3] [lindex $widest 0] \
    [lindex $longest 4] [lindex $longest 0]]
}
set report [open $report_file w]
puts $report [join $lines \n]
puts $report "\nLatest bit of each bus\n\n$worst_paths"
close $report
foreach line $lines {
  puts $line
}
puts "gray_bus: wrote $report_file"

# Summary line
set notes $parasitics
if {[llength $ideal_clocks]} {
  append notes ", ideal clocks [join $ideal_clocks { }]"
}
if {[llength $failures]} {
  puts "gray_bus: FAIL  [llength $failures] failures at the $corner corner ($notes)"
  exit 1
}
puts "gray_bus: PASS  [dict size $buses] buses within $spread_limit ns spread and $delay_limit ns delay at the $corner corner ($notes)"
