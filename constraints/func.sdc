# Molasse-EVM functional mode

# Clocks
create_clock -name core_clk -period 13.0208 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lck$lane -period 65.1041 [get_ports lck$lane]
}
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -setup 2.0 [get_clocks {lck0 lck1 lck2 lck3}]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off and keep the reset synchronizers in the path, as in
# normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% because they have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.030 [all_inputs]
set_load 0.030 [all_outputs]

# Hold every pin to 1.5 ns. An SDC limit can't name an instance pin, so the
# SRAM address and mask pins, whose own 0.04 ns limit no kit cell meets, get
# their bound from the sign-off's copy of the SRAM views.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# Lane inputs, against the edge at their own clock pin
foreach lane {0 1 2 3} {
  set ports [get_ports [list lane${lane}_iq\[*\] lane${lane}_valid lane${lane}_frame_start]]
  set_input_delay -clock lck$lane -max 29.3 $ports
  set_input_delay -clock lck$lane -min 4.0 $ports
}

# Output stream
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 5.9 [get_ports axis_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports axis_tready]
set_output_delay {*}$core_edge -max 6.5 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {axis_tdata[*] axis_tvalid axis_tlast}]

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 9.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan ports by the clock of their chain, at 40% of its period. Chains 0
# to 10 are on the core clock, 11 to 14 on the lane clocks and 15 on pclk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk lck0 lck1 lck2 lck3 pclk}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set edge [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Resets are asynchronous and reach only their own reset_sync in this mode.
# Bound the wire to the synchronizer, and drop hold because the release is
# resynchronized.
set reset_ports [get_ports {rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n rst_apb_n}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

source constraints/crossings.sdc
