# Molasse-EVM hand-off constraints, functional mode

# Clocks at the block's pins
create_clock -name core_clk -period 13.0208 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lck$lane -period 65.1041 [get_ports lck$lane]
}
create_clock -name pclk -period 20.0 [get_ports pclk]

# Propagate the clocks at the pins. The model's arcs already hold each
# register's insertion delay, and with an ideal clock the timer would take
# the model's clock tree delay out of them again.
set_propagated_clock [get_clocks {core_clk lck0 lck1 lck2 lck3 pclk}]

# Clocks at the block's port registers. The stream, APB and scan budgets
# count from the clock edge at the registers behind the ports, which is the
# pin edge delayed by the mean insertion delay of the tree. Each virtual
# clock carries that delay as source latency. make views writes a copy of
# this file for every corner with the delays of the final layout in place of
# the zeros here.
foreach name {core_clk lck0 lck1 lck2 lck3 pclk} {
  create_clock -name ${name}_io -period [get_property [get_clocks $name] period]
}
set_clock_latency -source 0.0 [get_clocks core_clk_io]
set_clock_latency -source 0.0 [get_clocks lck0_io]
set_clock_latency -source 0.0 [get_clocks lck1_io]
set_clock_latency -source 0.0 [get_clocks lck2_io]
set_clock_latency -source 0.0 [get_clocks lck3_io]
set_clock_latency -source 0.0 [get_clocks pclk_io]

# Uncertainty
set_clock_uncertainty -setup 0.4 [get_clocks {core_clk core_clk_io}]
set_clock_uncertainty -setup 2.0 [get_clocks {lck0 lck1 lck2 lck3 lck0_io lck1_io lck2_io lck3_io}]
set_clock_uncertainty -setup 0.6 [get_clocks {pclk pclk_io}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Set no derate on the block. Its model already holds the block's own 5 %
# on cells and nets and 10 % on the SRAMs.

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port loads
set_load 0.030 [all_outputs]

# Lane inputs, against the edge at their own clock pin
foreach lane {0 1 2 3} {
  set ports [get_ports [list lane${lane}_iq\[*\] lane${lane}_valid lane${lane}_frame_start]]
  set_input_delay -clock lck$lane -max 29.3 $ports
  set_input_delay -clock lck$lane -min 4.0 $ports
}

# Output stream
set_input_delay -clock core_clk_io -max 5.9 [get_ports axis_tready]
set_input_delay -clock core_clk_io -min 0.0 [get_ports axis_tready]
set_output_delay -clock core_clk_io -max 6.5 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_output_delay -clock core_clk_io -min 0.0 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock pclk_io -max 9.0 $apb_inputs
set_input_delay -clock pclk_io -min 0.0 $apb_inputs
set_output_delay -clock pclk_io -max 8.0 $apb_outputs
set_output_delay -clock pclk_io -min 0.0 $apb_outputs

# Scan ports by the clock of their chain, at 40 % of its period. Chains 0
# to 10 are on the core clock, 11 to 14 on the lane clocks and 15 on pclk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk lck0 lck1 lck2 lck3 pclk}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [get_clocks [lindex $chain_clocks $chain]_io]
  set budget [expr {0.4 * [get_property $clock period]}]
  set_input_delay -clock $clock -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay -clock $clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock $clock -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock $clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets and crossings
# The resets are asynchronous and each is released inside the block by a
# synchronizer of its own domain, which the block bounds to 5.0 ns from the
# pin, so they take no budget here. Every path between two of the six clocks
# lies inside the block, where it is bounded to 6.5 ns and has no hold check.
# The model therefore has no arc between two clocks, and no exception is set
# at the boundary.
