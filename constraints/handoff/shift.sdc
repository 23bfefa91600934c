# Molasse-EVM hand-off constraints, scan shift mode

# Test clock on every clock pin, timed as one synchronous family
foreach name {core_clk lck0 lck1 lck2 lck3 pclk} {
  create_clock -name $name -period 50.0 -waveform {0 25} [get_ports $name]
}

# Propagate the clocks at the pins. The model's arcs already hold each
# register's insertion delay, and with an ideal clock the timer would take
# the model's clock tree delay out of them again.
set_propagated_clock [get_clocks {core_clk lck0 lck1 lck2 lck3 pclk}]

# Clocks at the block's port registers. Every budget counts from the clock
# edge at the registers behind the ports, which is the pin edge delayed by
# the mean insertion delay of the tree. Each virtual clock carries that delay
# as source latency. make views writes a copy of this file for every corner
# with the delays of the final layout in place of the zeros here.
foreach name {core_clk lck0 lck1 lck2 lck3 pclk} {
  create_clock -name ${name}_io -period 50.0 -waveform {0 25}
}
set_clock_latency -source 0.0 [get_clocks core_clk_io]
set_clock_latency -source 0.0 [get_clocks lck0_io]
set_clock_latency -source 0.0 [get_clocks lck1_io]
set_clock_latency -source 0.0 [get_clocks lck2_io]
set_clock_latency -source 0.0 [get_clocks lck3_io]
set_clock_latency -source 0.0 [get_clocks pclk_io]

# Uncertainty
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Set no derate on the block. Its model already holds the block's own 5 %
# on cells and nets and 10 % on the SRAMs.

# Shift the chains and let the tester drive every reset past its synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port loads
set_load 0.030 [all_outputs]

# Ports by the domain that they serve, each at 40 % of the test period in
# and out. Chains 0 to 10 are on the core clock, 11 to 14 on the lane clocks
# and 15 on pclk.
set domain_inputs [dict create core_clk {axis_tready rst_core_n} pclk {
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] rst_apb_n scan_in[15]
}]
set domain_outputs [dict create core_clk {axis_tdata[*] axis_tvalid axis_tlast} pclk {
  apb_prdata[*] apb_pready apb_pslverr scan_out[15]
}]
for {set chain 0} {$chain < 11} {incr chain} {
  dict lappend domain_inputs core_clk "scan_in\[$chain\]"
  dict lappend domain_outputs core_clk "scan_out\[$chain\]"
}
foreach lane {0 1 2 3} {
  set chain [expr {11 + $lane}]
  dict set domain_inputs lck$lane [list lane${lane}_iq\[*\] lane${lane}_valid lane${lane}_frame_start rst_lane${lane}_n "scan_in\[$chain\]"]
  dict set domain_outputs lck$lane [list "scan_out\[$chain\]"]
}
dict for {clock names} $domain_inputs {
  set ports [get_ports $names]
  set_input_delay -clock ${clock}_io -max 20.0 $ports
  set_input_delay -clock ${clock}_io -min 2.5 $ports
}
dict for {clock names} $domain_outputs {
  set ports [get_ports $names]
  set_output_delay -clock ${clock}_io -max 20.0 $ports
  set_output_delay -clock ${clock}_io -min 0.0 $ports
}

# Crossings
# The six clocks are timed together in this mode, but no chain crosses a
# domain and no crossing captures while scan_en is 1. Every crossing lies
# inside the block, where it is bounded to 6.5 ns and has no hold check, so
# no exception is set at the boundary.
