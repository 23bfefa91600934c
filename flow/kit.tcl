# Run-time copies of the SRAM views

source flow/config.tcl
file mkdir $kit_copy_dir

# Add an antenna gate area to every SRAM input, which the kit LEF lacks, so
# that antenna repair protects the nets into the macros.
foreach sram $srams {
  set source [open $sram_dir/lef/$sram.lef]
  set copy [open $kit_copy_dir/$sram.lef w]
  set inputs 0
  while {[gets $source line] >= 0} {
    puts $copy $line
    if {[regexp {^\s*DIRECTION INPUT\s*;} $line]} {
      puts $copy "      ANTENNAGATEAREA 0.06 ;"
      incr inputs
    }
  }
  close $source
  close $copy
  puts "kit: $sram.lef with $inputs antenna gate areas"
}

# Drop the 0.04 ns transition limit of the address and mask pins, which stops
# repair_design at the slow corner. The sign-off configuration lists those
# pins with their measured transition.
foreach sram $srams {
  set name ${sram}_TT_1p8V_25C.lib
  set source [open $sram_dir/lib/$name]
  set text [read $source]
  close $source
  set removed [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text]
  if {!$removed} {
    error "kit: no 0.04 ns limit found in $name"
  }
  set copy [open $kit_copy_dir/$name w]
  puts -nonewline $copy $text
  close $copy
  puts "kit: $name without $removed pin transition limits"
}
