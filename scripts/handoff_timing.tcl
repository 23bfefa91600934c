# Hand-off timing of the block model

source scripts/handoff_ports.tcl

set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "build/views"}]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set lef_file [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$views/molasse_evm.lef"}]
set lib_file [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$views/molasse_evm_${mode}_$corner.lib"}]
set sdc_file [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/molasse_evm_${mode}_$corner.sdc"}]
set flat_file [expr {[info exists ::env(HANDOFF_FLAT)] ? $::env(HANDOFF_FLAT) : ""}]
file mkdir $work
set failures 0

proc fail {message} {
  puts "handoff_timing: FAIL  $message"
  incr ::failures
}

foreach file [list $lef_file $lib_file $sdc_file] {
  if {![file readable $file]} {
    puts "handoff_timing: FAIL  $file is missing"
    exit 1
  }
}

# Write a wrapper with one top-level port on every signal pin of the abstract
set wrapper_file $work/molasse_evm_wrapper.v
set pins [write_wrapper $lef_file $wrapper_file]
puts "handoff_timing: wrote $wrapper_file with the [dict size $pins] signal pins of $lef_file"

# Read the model and link the wrapper. In OpenROAD the abstract is read too,
# as the macro's physical view.
if {[info commands read_lef] ne ""} {
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $lef_file
}
read_liberty $lib_file
read_verilog $wrapper_file
link_design molasse_evm_wrapper
if {[get_cells -quiet u_block] eq ""} {
  puts "handoff_timing: FAIL  the wrapper did not link"
  exit 1
}

# Read the hand-off constraints and stop on any warning, such as a name
# that matches nothing
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$read_error} {
  fail "$sdc_file: $message"
} elseif {[regexp -nocase {warning|error} $text]} {
  fail "$sdc_file gave warnings"
} else {
  puts "handoff_timing: read $sdc_file with no warning"
}

# Every budgeted port must have a setup and a hold path through the model
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set skipped [concat $clock_ports $constant_ports $unused_ports [dict get $pathless_ports $mode]]
set checked 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $skipped} continue
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  set found 1
  foreach {delay check} {max setup min hold} {
    if {![llength [worst_path $direction $port $delay]]} {
      fail "$name has no $check path through the model"
      set found 0
    }
  }
  incr checked $found
}
puts "handoff_timing: $checked ports have setup and hold paths, [llength $skipped] have none by design"
if {$checked + [llength $skipped] != [dict size $pins]} {
  fail "[dict size $pins] pins in the abstract, but $checked have both paths and [llength $skipped] none by design"
}

# Worst setup and hold path of each group
set flat {}
if {$flat_file ne ""} {
  if {![file readable $flat_file]} {
    fail "flat timing $flat_file is missing"
  } else {
    set file [open $flat_file]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\S+) (setup|hold) (\S+) (\S+)$} $line -> group check slack port]} {
        dict set flat $group $check $slack
      }
    }
    close $file
  }
}
set notes {}
set report [open $work/handoff_${mode}_$corner.rpt w]
puts $report "Hand-off timing of $lib_file with $sdc_file"
puts $report [format "%-9s %-5s %9s %9s %9s %7s  %s" group check model flat diff %period port]
dict for {group entry} $port_groups {
  lassign $entry direction patterns
  set ports [get_ports -quiet $patterns]
  set ports [lmap port $ports {expr {[get_full_name $port] in $skipped ? [continue] : $port}}]
  if {![llength $ports]} continue
  set period [get_property [get_clocks [dict get $group_clocks $group]] period]
  foreach {delay check} {max setup min hold} {
    set path [worst_path $direction $ports $delay]
    if {![llength $path]} {
      fail "group $group has no $check path"
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    set port [path_port $direction $path]
    if {$slack < 0.0} {
      fail "$check slack of $group is [format %.3f $slack] ns at $port"
    }
    set flat_slack -
    set difference -
    set share -
    if {[dict exists $flat $group $check]} {
      set flat_slack [dict get $flat $group $check]
      set difference [format %.3f [expr {$slack - $flat_slack}]]
      set ratio [expr {100.0 * abs($difference) / $period}]
      set share [format %.1f $ratio]
      if {$ratio > 2.0} {
        lappend notes "$group $check differs from the flat layout by $difference ns, $share % of the period"
      }
    } elseif {$flat_file ne ""} {
      fail "flat timing has no $check figure for $group"
    }
    puts $report [format "%-9s %-5s %9.3f %9s %9s %7s  %s" $group $check $slack $flat_slack $difference $share $port]
  }
}
close $report
puts [exec cat $work/handoff_${mode}_$corner.rpt]
foreach note $notes {
  puts "handoff_timing: note  $note"
}

if {$failures} {
  puts "handoff_timing: FAIL  $mode $corner, $failures failures"
  exit 1
}
puts "handoff_timing: PASS  $mode $corner"
