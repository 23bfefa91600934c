# Clock balance on the routed database

proc balance_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock_balance: [get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc balance_output {inst} {
  foreach pin {X GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Registers and SRAM clock pins below a tree cell's output
proc balance_sinks {output} {
  set sinks {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[string match *diode* [$master getName]]} continue
    if {[string match *sdlclkp* [$master getName]] || (![$master isBlock] && ![$master isSequential])} {
      set next [balance_output $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[balance_sinks $next]
      }
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

proc balance_range {sinks} {
  set arrivals [lmap iterm $sinks { balance_arrival $iterm }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Estimate the wires of the nets that an edit made or changed, and note
# them, so that they can be estimated again after the SPEF is read again.
# Every other net keeps its extracted parasitics.
proc balance_estimate {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    dict set ::edited_nets [$net getName] 1
  }
}
set edited_nets [dict create]

# Put a delay buffer ahead of a tree cell's input, or take it out again
proc balance_delay_insert {name master inst input} {
  set iterm [$inst findITerm $input]
  set net [$iterm getNet]
  set delay_input [clock_buffer $name $master [iterm_location $iterm] [list $iterm]]
  $delay_input connect $net
  balance_estimate [list $net [$iterm getNet]]
  return [$delay_input getInst]
}

proc balance_delay_remove {delay inst input} {
  set iterm [$inst findITerm $input]
  set net [[$delay findITerm A] getNet]
  set delay_net [$iterm getNet]
  $iterm disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delay_net
  $iterm connect $net
  balance_estimate [list $net]
}

# Tree cells that drive sinks directly: leaf buffers, gate copies and the
# last buffer at each SRAM clock pin
proc balance_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp "^${clock}_(leaf|macro_\\d+)_\\d+\$" $name] && ![regexp {_macro_\d+_0$} $name]} {
      lappend leaves [list $inst A]
    } elseif {[string match *sdlclkp* $master] &&
              $clock in [lmap found [get_property [get_pins $name/CLK] clocks] {get_name $found}]} {
      lappend leaves [list $inst CLK]
    }
  }
  return $leaves
}

# Delay every leaf whose registers come before the low end of the window,
# with the largest delay cell that keeps its latest register within the
# high end
proc delay_early_sinks {clock low high cells} {
  set delayed 0
  set stuck 0
  set index 0
  foreach item [balance_leaves $clock] {
    lassign $item inst input
    set sinks [balance_sinks [balance_output $inst]]
    if {![llength $sinks]} continue
    lassign [balance_range $sinks] first last
    if {$first >= $low} continue
    set stages 0
    while {$first < $low && $stages < $::clock_balance_stages} {
      set placed 0
      foreach master $cells {
        set delay [balance_delay_insert ${clock}_balance_delay_$index $master $inst $input]
        lassign [balance_range $sinks] new_first new_last
        if {$new_last <= $high} {
          set placed 1
          break
        }
        balance_delay_remove $delay $inst $input
      }
      if {!$placed} break
      incr index
      incr stages
      set first $new_first
    }
    if {$stages} {
      incr delayed
    }
    if {$first < $low} {
      incr stuck
    }
  }
  puts "clock_balance: $clock has $delayed early leaves delayed, $stuck left early"
}

# Split the loads of every tree buffer of one stage whose registers come
# after the high end of the window. Half of the loads by location get a
# buffer of the same size beside it, fed from its own input net, so that
# each driver carries half the load. The copy takes the buffer's name with
# the next free index, so that it counts in the buffer's stage. A new buffer placed at the centre of
# its half lengthened the input net, whose other loads then came later.
proc split_late_buffers {clock pattern high} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $pattern $name]} continue
    set output [balance_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set sinks [balance_sinks $output]
    if {![llength $sinks]} continue
    lassign [balance_range $sinks] first last
    if {$last <= $high} continue
    set loads {}
    foreach load [[$output getNet] getITerms] {
      if {[$load isOutputSignal] || [string match *diode* [[[$load getInst] getMaster] getName]]} continue
      lappend loads [list $load {*}[iterm_location $load]]
    }
    if {[llength $loads] < 2} continue
    set half [lindex [bisect $loads [expr {([llength $loads] + 1) / 2}]] end]
    set input [$inst findITerm A]
    set input_net [$input getNet]
    regexp {^(.*)_\d+$} $name -> stem
    for {set copy 1} {[$block findInst ${stem}_$copy] ne "NULL"} {incr copy} {}
    set new_input [clock_buffer ${stem}_$copy [[$inst getMaster] getName] [iterm_location $input] \
      [lmap item $half { lindex $item 0 }]]
    $new_input connect $input_net
    balance_estimate [list $input_net [$output getNet] [[[$new_input getInst] findITerm X] getNet]]
    lassign [balance_range $sinks] new_first new_last
    puts [format "clock_balance: %s split, latest register %.3f ns before, %.3f ns after" $name $last $new_last]
    incr split
  }
  puts "clock_balance: $clock has $split late buffers split"
  return $split
}

proc report_clock_window {clock} {
  set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*"]] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
  set arrivals [lmap pin $sinks { get_property $pin arrival_max_rise }]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock_balance: %s sinks %d, late arrivals %.3f to %.3f ns, skew %.3f ns" \
    $clock [llength $arrivals] $low $high [expr {$high - $low}]]
}
