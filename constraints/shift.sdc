# Molasse-EVM scan shift mode

# Test clock on every clock port, timed as one synchronous family
foreach name {core_clk lck0 lck1 lck2 lck3 pclk} {
  create_clock -name $name -period 50.0 -waveform {0 25} [get_ports $name]
}
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift the chains and let the tester drive every reset past its synchronizer
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Hold every pin to 1.5 ns, and the SRAM address and mask pins to the bound
# in the sign-off's copy of the SRAM views
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# Ports by the domain that they serve, each at 40% of the test period in
# and out. Chains 0 to 10 are on the core clock, 11 to 14 on the lane
# clocks and 15 on pclk.
set domain_inputs [dict create core_clk {axis_tready rst_core_n scan_en test_mode} pclk {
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
  set edge [at_mean_arrival $clock]
  set ports [get_ports $names]
  set_input_delay {*}$edge -max 20.0 $ports
  set_input_delay {*}$edge -min 2.5 $ports
}
dict for {clock names} $domain_outputs {
  set edge [at_mean_arrival $clock]
  set ports [get_ports $names]
  set_output_delay {*}$edge -max 20.0 $ports
  set_output_delay {*}$edge -min 0.0 $ports
}

source constraints/crossings.sdc
