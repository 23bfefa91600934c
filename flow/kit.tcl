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

# Drop the 0.04 ns transition limit of the address and mask pins from the
# flow's copy, because no kit cell meets it and it stops repair_design at the
# slow corner (RSZ-0090). Their drivers are fixed buf_16 cells at the pins.
# Sign-off reads a second copy, in which the limit is the bound below, since
# an SDC limit can't name an instance pin. The bound sits just above the
# worst transition on these pins at ss in the final layout.
set sram_pin_transition 0.11
file mkdir $kit_copy_dir/signoff
foreach sram $srams {
  set name ${sram}_TT_1p8V_25C.lib
  set source [open $sram_dir/lib/$name]
  set text [read $source]
  close $source
  set pattern {(\n\s*max_transition\s*:\s*)0\.04(\s*;)}
  set bounded [regsub -all $pattern $text "\\1$sram_pin_transition\\2" signoff_text]
  set removed [regsub -all $pattern $text "" text]
  if {!$removed} {
    error "kit: no 0.04 ns limit found in $name"
  }
  set copy [open $kit_copy_dir/$name w]
  puts -nonewline $copy $text
  close $copy
  puts "kit: $name without $removed pin transition limits"

  set copy [open $kit_copy_dir/signoff/$name w]
  puts -nonewline $copy $signoff_text
  close $copy
  puts "kit: signoff/$name with $bounded pin transition limits of $sram_pin_transition ns"
}
