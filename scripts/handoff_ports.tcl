# Port groups of the hand-off timing

# Ports of each group by name pattern, with the direction that they take
set port_groups {
  lane0    {in  {lane0_iq[*] lane0_valid lane0_frame_start}}
  lane1    {in  {lane1_iq[*] lane1_valid lane1_frame_start}}
  lane2    {in  {lane2_iq[*] lane2_valid lane2_frame_start}}
  lane3    {in  {lane3_iq[*] lane3_valid lane3_frame_start}}
  axis_in  {in  {axis_tready}}
  axis_out {out {axis_tdata[*] axis_tvalid axis_tlast}}
  apb_in   {in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}}
  apb_out  {out {apb_prdata[*] apb_pready apb_pslverr}}
  scan_in  {in  {scan_in[*]}}
  scan_out {out {scan_out[*]}}
  reset    {in  {rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n rst_apb_n}}
}

# Clock whose period scales each group's figures
set group_clocks {
  lane0 lck0 lane1 lck1 lane2 lck2 lane3 lck3 axis_in core_clk axis_out core_clk
  apb_in pclk apb_out pclk scan_in core_clk scan_out core_clk reset core_clk
}

# Ports held by case analysis in both modes
set constant_ports {scan_en test_mode}

# Ports with no path in a mode. The APB slave takes a transfer in its setup
# phase and decodes word addresses, so apb_penable and the two low address
# bits reach no register. Resets in the functional mode are released
# through their own synchronizers and carry no budget.
set unused_ports {apb_penable apb_paddr[1] apb_paddr[0]}
set pathless_ports {
  func  {rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n rst_apb_n}
  shift {}
}

# Worst path of one kind from or to some ports, or an empty list
proc worst_path {direction ports delay} {
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst {}
  foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {![llength $worst] || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Port at the boundary end of a path
proc path_port {direction path} {
  if {$direction eq "in"} {
    return [get_full_name [[[$path path] start_path] pin]]
  }
  return [get_full_name [$path pin]]
}

# Signal pins of an abstract, with their direction
proc abstract_pins {lef_file} {
  set file [open $lef_file]
  set lef [read $file]
  close $file
  set pins {}
  foreach {match name direction use} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\S+) ;\n    USE (\S+) ;} $lef] {
    if {$use in {SIGNAL CLOCK}} {
      dict set pins $name [string tolower $direction]
    }
  }
  if {![dict size $pins]} {
    error "no signal pin in $lef_file"
  }
  return $pins
}

# Write a top module that places the block as u_block and gives each of its
# signal pins a port of the same name
proc write_wrapper {lef_file verilog_file} {
  set pins [abstract_pins $lef_file]
  set buses {}
  dict for {name direction} $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  file mkdir [file dirname $verilog_file]
  set file [open $verilog_file w]
  puts $file "module molasse_evm_wrapper (\n  [join [dict keys $buses] ",\n  "]\n);"
  puts $file [join $declarations \n]
  puts $file "\n  molasse_evm u_block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $file
  return $pins
}
