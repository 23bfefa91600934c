# Clock insertion and skew per clock

source flow/config.tcl
source flow/common.tcl

set odb $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set libraries [dict create slow $lib_slow fast $lib_fast]
if {![dict exists $libraries $corner]} {
  error "clock_report: corner $corner is neither slow nor fast"
}

# Limits of the specification in ns: insertion, then skew
set limits {
  core_clk {3.5 0.6}
  lck0     {3.0 0.5}
  lck1     {3.0 0.5}
  lck2     {3.0 0.5}
  lck3     {3.0 0.5}
  pclk     {4.0 {}}
}

# Load one corner only, so that every arrival belongs to it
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
estimate_parasitics -placement

# Stop on a clock that has no tree: its port would drive the sinks directly
set block [ord::get_db_block]
set failed 0
foreach clock [dict keys $limits] {
  set port_net [[$block findBTerm $clock] getNet]
  set loads [llength [$port_net getITerms]]
  if {$loads > 16} {
    puts "clock_report: FAIL  $clock port drives $loads pins, so no tree is built"
    incr failed
  }
}

# Measure the late arrival at every register and macro clock pin
set report [open $report_file w]
puts $report "Clock insertion and skew at the $corner corner, late arrivals with the SDC's derates"
puts $report ""
puts $report [format "%-9s %6s %8s %8s %8s %8s %10s %10s  %s" clock sinks min max mean skew "max limit" "skew limit" result]
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set arrivals {}
  set macro_arrivals {}
  set register_arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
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
puts [exec cat $report_file]

puts "clock_report: $failed failures at the $corner corner"
if {$failed} {
  exit 1
}
