# Clock insertion and skew per clock

source flow/config.tcl
source flow/common.tcl

set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set libraries [dict create slow $lib_slow typical $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib fast $lib_fast]
if {![dict exists $libraries $corner]} {
  error "clock_report: corner $corner is not one of [dict keys $libraries]"
}
source scripts/clock_stages.tcl

# Limits of the specification in ns: insertion, then skew
set limits {
  core_clk {3.5 0.6}
  lck0     {3.0 0.5}
  lck1     {3.0 0.5}
  lck2     {3.0 0.5}
  lck3     {3.0 0.5}
  pclk     {4.0 {}}
}

# Clock-pin slew limit at the typical corner in ps. That corner only
# reports, because the specification's insertion and skew limits hold at ss
# and ff and the sign-off command judges the slew. CLOCK_SLEW_LIMIT sets the
# figure that the report counts pins against. An empty variable counts as
# unset, because make exports the variables that it does not define as
# empty strings, which stopped the typical session of runs r021 and r028.
set slew_limit 150.0
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
}
if {![string is double -strict $slew_limit]} {
  error "clock_report: CLOCK_SLEW_LIMIT '$slew_limit' is not a number"
}

# Load one corner only, so that every arrival belongs to it
if {$spef ne "" && ![file readable $spef]} {
  puts "clock_report: FAIL  SPEF $spef is missing"
  exit 1
}
puts "clock_report: reading $odb at the $corner corner"
read_db $odb
define_corners $corner
read_liberty -corner $corner [dict get $libraries $corner]
foreach sram $srams {
  read_liberty -corner $corner $kit_copy_dir/${sram}_TT_1p8V_25C.lib
}
set_flow_options
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Annotate the corner's extracted parasitics, or estimate them from placement
set failed 0
if {$spef ne ""} {
  utl::teeStringBegin
  read_spef $spef
  if {[regexp {WARNING|ERROR} [utl::teeStringEnd]]} {
    puts "clock_report: FAIL  SPEF $spef does not match the database"
    incr failed
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach word [regexp -all -inline {\S+} [sta::redirect_string_end]] {
    dict set unannotated $word 1
  }
  set parasitics "SPEF $spef"
} elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE) ne "" && $::env(CLOCK_GLOBAL_ROUTE)} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock_report: parasitics from $parasitics"

# Stop on a clock that has no tree: its port would drive the sinks directly
set block [ord::get_db_block]
foreach clock [dict keys $limits] {
  set port_net [[$block findBTerm $clock] getNet]
  set loads [llength [$port_net getITerms]]
  if {$loads > 16} {
    puts "clock_report: FAIL  $clock port drives $loads pins, so no tree is built"
    incr failed
  }
}

# Find the SRAM clock pins by the macros' own clock pins, so that each is
# counted with the core registers even where the register query misses it
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"]] {
  if {[get_property $pin is_clock]} {
    lappend sram_pins $pin
  }
}
puts "clock_report: [llength $sram_pins] SRAM clock pins counted with core_clk"

# Measure the late arrival at every register and macro clock pin
set all_sinks {}
set report [open $report_file w]
puts $report "Clock insertion and skew at the $corner corner, late arrivals with the SDC's derates"
puts $report "Parasitics: $parasitics"
puts $report ""
puts $report [format "%-9s %6s %8s %8s %8s %8s %10s %10s  %s" clock sinks min max mean skew "max limit" "skew limit" result]
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set arrivals {}
  set macro_arrivals {}
  set register_arrivals {}
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  if {$clock eq "core_clk"} {
    set names [lmap pin $sinks {get_full_name $pin}]
    foreach pin $sram_pins {
      if {[get_full_name $pin] ni $names} {
        lappend sinks $pin
      }
    }
  }
  lappend all_sinks {*}$sinks
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set reached [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock ni $reached || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "clock_report: FAIL  [get_full_name $pin] has no clock arrival"
      incr failed
      continue
    }
    lappend arrivals $arrival
    if {[lsearch -exact $srams [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      lappend macro_arrivals $arrival
    } else {
      lappend register_arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    puts $report [format "%-9s %6d %s" $clock 0 "no sinks  FAIL"]
    incr failed
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  set ok [expr {$high <= $insertion_limit && ($skew_limit eq "" || $skew <= $skew_limit)}]
  if {$corner eq "typical"} {
    set ok 1
  }
  if {!$ok} { incr failed }
  puts $report [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f %10s %10s  %s" $clock [llength $arrivals] \
    $low $high $mean $skew $insertion_limit [expr {$skew_limit eq "" ? "none" : $skew_limit}] [expr {$ok ? "pass" : "FAIL"}]]
  if {[llength $macro_arrivals]} {
    foreach {label group} [list registers $register_arrivals "SRAM pins" $macro_arrivals] {
      set low [tcl::mathfunc::min {*}$group]
      set high [tcl::mathfunc::max {*}$group]
      puts $report [format "  %-9s %4d %8.3f %8.3f %8.3f %8.3f" $label [llength $group] \
        $low $high [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] [expr {$high - $low}]]
    }
  }
}
close $report

# Stop on a register clock pin that no clock reaches
set clocked {}
foreach pin $all_sinks {
  dict set clocked [get_full_name $pin] 1
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    puts "clock_report: FAIL  [get_full_name $pin] has no clock arrival"
    incr failed
  }
}

# Report the slew at every clock pin at the typical corner
if {$corner eq "typical"} {
  set over {}
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $all_sinks {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      puts "clock_report: FAIL  [get_full_name $pin] has no slew (rise '$rise', fall '$fall')"
      incr failed
      continue
    }
    set slew [expr {1000 * max($rise, $fall)}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  set report [open $report_file a]
  puts $report ""
  puts $report [format "Clock-pin slew: %d pins, worst %.1f ps at %s, limit %.1f ps, %d over  %s" \
    [llength $all_sinks] $worst_slew $worst_pin $slew_limit [llength $over] [expr {[llength $over] ? "over" : "within"}]]
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts $report [format "  %-70s %7.1f ps" {*}$item]
  }
  close $report
}

set report [open $report_file]
foreach line [split [string trimright [read $report]] \n] {
  puts $line
}
close $report
if {$spef eq ""} {
  puts "clock_report: the figures use $parasitics, not extracted parasitics"
}

# Check that the SPEF covers every net of the trees, climbing from the sinks
# through the pins that carry a clock
if {$spef ne ""} {
  set seen {}
  set bare_nets {}
  set nets [lmap pin $all_sinks {get_nets -of_objects $pin}]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[dict exists $unannotated [get_full_name $port]]} {
        lappend bare_nets [get_full_name $net]
      }
    }
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "output"} continue
      if {[dict exists $unannotated [get_full_name $pin]]} {
        lappend bare_nets [get_full_name $net]
      }
      foreach input [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $input direction] eq "input" && [llength [get_property $input clocks]]} {
          lappend nets [get_nets -of_objects $input]
        }
      }
    }
  }
  puts "clock_report: [dict size $seen] clock nets checked against the SPEF"
  foreach net [lrange $bare_nets 0 19] {
    puts "clock_report: clock net $net has no parasitics in the SPEF"
  }
  if {[llength $bare_nets]} {
    puts "clock_report: FAIL  [llength $bare_nets] clock nets have no parasitics in the SPEF"
    incr failed
  }
}

# Stages of the core tree and its port registers
set stages_file [file rootname $report_file]_stages.rpt
report_clock_stages core_clk $corner $stages_file
report_port_registers core_clk $corner $stages_file
puts "clock_report: stages of core_clk in $stages_file"
puts [exec cat $stages_file]

puts "clock_report: $failed failures at the $corner corner"
if {$failed} {
  exit 1
}
