# Placed-block box list for the layout picture

read_db $env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $env(PICTURE_BOXES) w]

# Write the die
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write macros and cells, taps and fill left out
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "*tapvpwrvgnd*" [$master getName]] || [string match "*fill*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set group macro
  } else {
    set group [lindex [split [$inst getName] .] 0]
  }
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
puts "layout_boxes: wrote $env(PICTURE_BOXES)"
