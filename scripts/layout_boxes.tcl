# Placed-block box list for the layout picture

read_db $env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $env(PICTURE_BOXES) w]

# Write the die
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write macros by wrapper instance, cells by top-level instance
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "*tapvpwrvgnd*" [$master getName]] || [string match "*fill*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set path [split [string map {\\ {}} [$inst getName]] .]
  if {[$master isBlock]} {
    set kind macro
    set group [join [lrange $path 0 end-1] .]
    incr macros
  } else {
    set kind cell
    set group [lindex $path 0]
    incr cells
  }
  puts $out "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts "layout_boxes: $cells cells, $macros macros"

# Write signal pins with their interface group
set pin_groups {
  lanes    {lane* lck*}
  core_clk {core_clk}
  axis     {axis_*}
  apb      {apb_* pclk}
  resets   {rst_*}
  test     {scan_* test_mode}
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group other
  foreach {candidate patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $candidate
      }
    }
  }
  if {$group eq "other"} {
    puts "layout_boxes: pin $name matches no group"
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr pins
  }
}
close $out
puts "layout_boxes: $pins pins, wrote $env(PICTURE_BOXES)"
