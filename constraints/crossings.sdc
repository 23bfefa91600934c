# Molasse-EVM clock-domain crossings

proc crossing_objects {kind patterns} {
  set found [get_$kind -quiet $patterns]
  if {![llength $found]} {
    error "crossings: $patterns matches no $kind"
  }
  return $found
}

# Registers of some clocks inside one instance
proc registers_in {instance clocks} {
  set found {}
  foreach register [all_registers -cells -clock [get_clocks $clocks]] {
    if {[string first "$instance." [string map {\\ ""} [get_full_name $register]]] == 0} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "crossings: no register of $clocks in $instance"
  }
  return $found
}

# Synchronizer first stages, without the reset synchronizers
set reset_sync_inputs {u_core_reset.stage1_reg/D u_apb_reset.stage1_reg/D}
foreach lane {0 1 2 3} {
  lappend reset_sync_inputs "g_lane\[$lane\].u_lane_reset.stage1_reg/D"
}
set sync_inputs {}
foreach pin [crossing_objects pins *.stage1_reg/D] {
  if {[string map {\\ ""} [get_full_name $pin]] ni $reset_sync_inputs} {
    lappend sync_inputs $pin
  }
}
if {![llength $sync_inputs]} {
  error "crossings: no sync_2ff first stage found"
}

# Bound every register path into a sync_2ff first stage: the Gray pointer
# bits in both directions, the APB request and acknowledge, and the levels
# and toggles that cross between domains. Only the wire and gate delay
# counts, since the clocks are unrelated. 6.5 ns also keeps the bits of one
# pointer within 1.0 ns of each other once placed together. Hold has no
# meaning between unrelated clocks. In shift mode the clocks are timed as one
# family, but no chain crosses a domain and D is never captured while
# scan_en is 1, so the same holds there.
set_max_delay 6.5 -ignore_clock_latency -from [all_registers -clock_pins] -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Lane buffer words are read by the core only below the synchronized write
# pointer, so each is stable for at least two core cycles when read. They
# take the pointer's bound, so a word is never later than the pointer bits
# that announce it, and no hold check, for the reasons above. The lane side
# of each buffer is taken whole; its pointer bits are bounded alike above.
foreach lane {0 1 2 3} {
  set lane_side [registers_in "g_lane\[$lane\].u_buffer" lck$lane]
  set_max_delay 6.5 -ignore_clock_latency -from $lane_side -to [get_clocks core_clk]
  set_false_path -hold -from $lane_side -to [get_clocks core_clk]
}

# The APB slave holds address, data and direction from the request until the
# acknowledge returns, and the core samples them only after the request has
# passed its sync_2ff. They take the same bound and no hold check. The
# request is among these registers and is bounded alike above.
set request_fields [registers_in u_apb pclk]
set_max_delay 6.5 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# The register file holds read data and error until the request falls, and
# the APB slave samples them only after the acknowledge has passed its
# sync_2ff. They take the same bound and no hold check, and so does the
# acknowledge among them.
set answer_fields [registers_in u_csr core_clk]
set_max_delay 6.5 -ignore_clock_latency -from $answer_fields -to [get_clocks pclk]
set_false_path -hold -from $answer_fields -to [get_clocks pclk]
