# Molasse-EVM antenna diode names after a functional ECO

source flow/config.tcl
source flow/common.tcl
read_db $::env(PREVIOUS_ODB)
set block [ord::get_db_block]

# Close the gaps that the removed diodes left in the names. repair_antennas
# names a new diode by the count of diodes in the block, so with a gap it
# takes a name that is in use and crashes on the cell that it cannot make.
# The diodes with the highest numbers take the free names.
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    lappend numbers $number
  }
}
set numbers [lsort -integer $numbers]
set count [llength $numbers]
set free {}
set used [dict create]
foreach number $numbers {
  dict set used $number 1
}
for {set number 1} {$number <= $count} {incr number} {
  if {![dict exists $used $number]} {
    lappend free $number
  }
}
set moved 0
foreach number [lreverse $numbers] name $free {
  if {$name eq "" || $number <= $count} break
  set inst [$block findInst ANTENNA_$number]
  if {![$inst rename ANTENNA_$name]} {
    error "eco_diodes: cannot rename ANTENNA_$number to ANTENNA_$name"
  }
  incr moved
}
puts "eco_diodes: $count diodes, $moved renamed into the gaps, numbers now 1 to $count"
save_stage $::env(STAGE_ODB)
