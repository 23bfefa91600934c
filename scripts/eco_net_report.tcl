# Length and slack of a net that an ECO added

source flow/config.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_db $::env(NET_ODB)
read_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(NET_SPEF)

# Find the database net of the netlist name
set database_name ""
set file [open $::env(NET_NAMES)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq $::env(NET_NAME)} {
    set database_name [lindex $line 1]
  }
}
close $file
if {$database_name eq ""} {
  error "eco_net_report: $::env(NET_NAME) is not among the new nets"
}
set net [$block findNet $database_name]
if {$net eq "NULL"} {
  error "eco_net_report: no net $database_name in $::env(NET_ODB)"
}

# Follow the net through the buffers that repair put on it
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_net_report: [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set previous {}
  set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $starts} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        incr total [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
  }
  return [expr {double($total) / $::dbu}]
}
set length 0.0
set nets 0
set buffers 0
set loads {}
set queue [list $net]
set box {}
while {[llength $queue]} {
  set current [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set length [expr {$length + [routed_length $current]}]
  incr nets
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *diode* $master]} continue
    if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
      continue
    }
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# Spread of the pins from the driver to the loads
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found driver_x driver_y
  }
}
set farthest 0.0
foreach load $loads {
  set pin [sta::find_pin $load]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set farthest [expr {max($farthest, (abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu))}]
}
puts [format "eco_net_report: %s (%s) from %s: %d nets, %d buffers, %.1f um routed, %d loads, farthest %.1f um away" \
  $::env(NET_NAME) $database_name $driver $nets $buffers $length [llength $loads] $farthest]

# Worst setup path through the net at the slow corner
set paths [find_timing_paths -through [get_pins $driver] -path_delay max -group_path_count 1 -corner slow]
if {![llength $paths]} {
  error "eco_net_report: no path through $driver"
}
set path [lindex $paths 0]
puts [format "eco_net_report: worst setup slack through it at ss %.3f ns, to %s" \
  [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]

# Wire along that path, from its start register to its end register
set path_length 0.0
set path_nets 0
set start [get_full_name [[[$path path] start_path] pin]]
set pins {}
foreach pin [[$path path] pins] {
  lappend pins $pin
  if {[get_full_name $pin] eq $start} break
}
foreach pin $pins {
  if {[get_property $pin direction] ne "output"} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set path_length [expr {$path_length + [routed_length [$iterm getNet]]}]
  incr path_nets
}
set ends {}
foreach pin $pins {
  if {[sta::sta_to_db_pin $pin] ne "NULL"} {
    lappend ends $pin
  }
}
lassign [[sta::sta_to_db_pin [lindex $ends 0]] getAvgXY] found start_x start_y
lassign [[sta::sta_to_db_pin [lindex $ends end]] getAvgXY] found end_x end_y
puts [format "eco_net_report: that path has %d nets with %.1f um of wire, from %s to %s, %.1f um apart" \
  $path_nets $path_length [get_full_name [lindex $ends 0]] [get_full_name [lindex $ends end]] \
  [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]]
report_checks -through [get_pins $driver] -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}
