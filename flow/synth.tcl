# Molasse-EVM synthesis

source flow/config.tcl
set netlist    $::env(SYNTH_NETLIST)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc dont_use_args {} {
  set args {}
  foreach pattern $::dont_use_cells { lappend args -dont_use $pattern }
  return $args
}

# Read kit cells and macros as black boxes
yosys read_liberty -lib $lib_slow
foreach sram $srams {
  yosys read_liberty -lib $sram_dir/lib/${sram}_TT_1p8V_25C.lib
}

# Elaborate
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
yosys read_slang --ignore-assertions --no-implicit-memories --keep-hierarchy --top $top {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# Map each module with its hierarchy kept. Multipliers are Booth encoded and
# carry chains built as Kogge-Stone prefix trees. Skip the generic ABC pass,
# because the Liberty mapping of its output left the tracker 1.5 ns slower.
yosys synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v

# Map the ROMs that opt recovers after synth's own memory pass
yosys memory_map
yosys opt -fast
yosys techmap
yosys opt -fast
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys dfflibmap -liberty $lib_slow {*}[dont_use_args]
yosys opt -purge
# Map with ABC's script for Liberty less its dc2 pass. dc2 rewrote the prefix
# adders into ripple chains of maj3 cells (15 in a row on the tracker's gain
# path, 0.9 ns each at ss), and the mapper kept them because its delay target
# never binds.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;strash;&get,-n;&dch,-f;&nf,-D,$synth_period_ps;&put"
yosys abc -liberty $lib_slow -script $abc_script {*}[dont_use_args]
yosys setundef -zero
yosys hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
yosys opt_clean -purge

# Count kit cells per unit. Each module is named after its instance, so a
# unit is the module of its instance and those below it.
yosys tee -q -o $report_dir/synth_modules.rpt stat -liberty $lib_slow
set units {
  lane      {g_lane* u_deskew}
  mixer     {u_mixer}
  decimator {u_cic}
  filter    {u_filter}
  fft       {u_fft}
  tracker   {u_tracker}
  control   {u_stream u_apb u_csr u_core_reset u_apb_reset}
  sram_pins {u_fir_line_* u_fft_buf* u_leak_coef g_re_acc*}
}
proc count_cells {args} {
  yosys tee -q -o $::report_dir/select.tmp select -count {*}$args
  set text [exec cat $::report_dir/select.tmp]
  file delete $::report_dir/select.tmp
  if {![regexp {(\d+) objects} $text -> count]} {
    error "synth: unreadable count '$text'"
  }
  return $count
}
set report [open $report_dir/synth_units.rpt w]
puts $report [format "%-10s %8s" unit cells]
set total 0
foreach {unit instances} $units {
  set patterns {}
  foreach instance $instances {
    lappend patterns "*\$$top.$instance/t:sky130_fd_sc_hd__*" "*\$$top.$instance.*/t:sky130_fd_sc_hd__*"
  }
  set count [count_cells {*}$patterns]
  incr total $count
  puts $report [format "%-10s %8d" $unit $count]
}
set all [count_cells */t:sky130_fd_sc_hd__*]
puts $report [format "%-10s %8d" top [expr {$all - $total}]]
puts $report [format "%-10s %8d" total $all]
close $report
puts "synth: cells per unit\n[exec cat $report_dir/synth_units.rpt]"

# Flatten for the flow
yosys flatten
yosys opt_clean -purge
yosys insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys check -assert
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
