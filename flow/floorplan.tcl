# Molasse-EVM floorplan

source flow/config.tcl
source flow/common.tcl
source flow/scan.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef $kit_copy_dir/$sram.lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_constraints constraints/func.sdc
free_scan_enable

# Swap in the scan flops before the core is sized
replace_scan_flops
check_constrained

# Size the core from the cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set rows [expr {round($core_width / $aspect_ratio / $row_height)}]
set core_height [expr {$rows * $row_height}]
set first_row [expr {int(ceil($core_margin / $row_height))}]
set core_bottom [expr {$first_row * $row_height}]
set core_top [expr {$core_bottom + $core_height}]
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_right [expr {$core_left + $core_width}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.2f%% utilization" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The north macro row sits on the highest macro grid line under the north
# edge, and the strip above it stays empty
set north_line [expr {floor(($core_top - $macro_top_offset) / $macro_top_grid + 1e-9) * $macro_top_grid + $macro_top_offset}]
puts [format "floorplan: north macro row top at %.2f um, %.2f um under the north edge" $north_line [expr {$core_top - $north_line}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 [format %.3f $die_width] [format %.3f $die_height]] \
  -core_area [list [format %.3f $core_left] [format %.3f $core_bottom] [format %.3f $core_right] [format %.3f $core_top]]
source $platform_dir/make_tracks.tcl
set_flow_options

proc snap_up {value grid offset} {
  return [expr {ceil(($value - $offset) / $grid - 1e-9) * $grid + $offset}]
}

# Place one macro row, west to east, each macro after its channel, either
# with its top on the macro grid above a bottom line or flush with a top line
proc place_macro_row {row align line} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x $::core_left
  set placed {}
  foreach {name channel} $row {
    set inst [find_instance $name.u_macro]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$::core_left + ceil(($x + $channel - $::core_left) / $::site_width - 1e-9) * $::site_width}]
    if {$align eq "top"} {
      set top $line
    } else {
      set top [snap_up [expr {$line + $height}] $::macro_top_grid $::macro_top_offset]
    }
    set y [expr {$top - $height}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $x $y [expr {$x + $width}] $top]
    puts [format "floorplan: %-24s R0 at (%.2f, %.2f), top %.2f" $name $x $y $top]
    set x [expr {$x + $width}]
  }
  if {$x > $::core_right} {
    error [format "floorplan: macro row ends %.1f um beyond the core" [expr {$x - $::core_right}]]
  }
  return $placed
}

# Find the band heights
proc row_height_of {row} {
  set height 0
  foreach {name channel} $row {
    set master [[find_instance $name.u_macro] getMaster]
    set height [expr {max($height, [$master getHeight] / 1000.0)}]
  }
  return $height
}
set north_row_height [row_height_of $north_row]
set middle_row_height [row_height_of $middle_row]
set south_band [expr {$north_line - $core_bottom - $north_row_height - $north_channel - $middle_row_height}]
if {$south_band < 0.5 * $north_channel} {
  error [format "floorplan: south band of %.1f um is too low" $south_band]
}
puts [format "floorplan: south band %.1f um, north channel %.1f um" $south_band $north_channel]

# Place the macro rows
set middle_macros [place_macro_row $middle_row bottom [expr {$core_bottom + $south_band}]]
set north_macros [place_macro_row $north_row top $north_line]

# Block the strip between the north row and the north edge, and remove its
# rows so that tapcell puts no tap there
odb::dbBlockage_create $block [expr {round($core_left * $dbu)}] [expr {round($north_line * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > round($north_line * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# Keep cells off the macro edges and out of the channels west of each macro.
# The channels stay open to the SRAM pin drivers, which are placed by hand,
# and to routing between the bands.
foreach row [list $middle_macros $north_macros] {
  set west $core_left
  foreach macro $row {
    lassign $macro inst left bottom right top
    set north_halo [expr {$row eq $middle_macros ? $north_face_keepout : $macro_halo}]
    odb::dbBlockage_create $block \
      [expr {round(($left - $macro_halo) * $dbu)}] [expr {round(($bottom - $macro_halo) * $dbu)}] \
      [expr {round(($right + $macro_halo) * $dbu)}] [expr {round(min($top + $north_halo, $core_top) * $dbu)}]
    set channel [odb::dbBlockage_create $block \
      [expr {round($west * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round(($left - $macro_halo) * $dbu)}] [expr {round($top * $dbu)}]]
    $channel setSoft
    set west [expr {$right + $macro_halo}]
  }
}
check_macros

# Place the lane group in the deserializer's order: bits 0 to 15 interleaved
# by lane, then valid, clocks and frame start, then bits 16 to 31
set south_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  foreach lane {0 1 2 3} { lappend south_pins "lane${lane}_iq\[$bit\]" }
}
foreach lane {0 1 2 3} { lappend south_pins lane${lane}_valid }
foreach lane {0 1 2 3} { lappend south_pins lck$lane }
foreach lane {0 1 2 3} { lappend south_pins lane${lane}_frame_start }
for {set bit 16} {$bit < 32} {incr bit} {
  foreach lane {0 1 2 3} { lappend south_pins "lane${lane}_iq\[$bit\]" }
}
set lane_pin_count [llength $south_pins]

proc place_pin_at {name layer x y size} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    error "floorplan: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] [format %.3f $y]] \
    -pin_size $size -force_to_die_boundary
}

# Centre the lane group on the south edge, on met2 tracks
set group_width [expr {($lane_pin_count - 1) * $south_pin_pitch}]
set x [expr {0.23 + round(($die_width - $group_width) / 2.0 / 0.46) * 0.46}]
foreach name $south_pins {
  place_pin_at $name $south_pin_layer $x 0 $south_pin_size
  set x [expr {$x + $south_pin_pitch}]
}

# Core clock beside the lanes, then the output stream
set x [expr {$x - $south_pin_pitch + $core_clock_gap}]
place_pin_at core_clk $south_pin_layer $x 0 $south_pin_size
set x [expr {$x + $stream_gap}]
set stream_pins {}
for {set bit 0} {$bit < 32} {incr bit} { lappend stream_pins "axis_tdata\[$bit\]" }
lappend stream_pins axis_tvalid axis_tlast axis_tready
foreach name $stream_pins {
  place_pin_at $name $south_pin_layer $x 0 $south_pin_size
  set x [expr {$x + $south_pin_pitch}]
}

# West edge, south to north: resets, APB, test
set west_pins {rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n rst_apb_n pclk apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} { lappend west_pins "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "apb_pwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "apb_prdata\[$bit\]" }
lappend west_pins apb_pready apb_pslverr scan_en test_mode
for {set chain 0} {$chain < 16} {incr chain} { lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
set y [expr {0.34 + round(($core_bottom + $west_pin_start) / 0.68) * 0.68}]
foreach name $west_pins {
  place_pin_at $name $west_pin_layer 0 $y $west_pin_size
  set y [expr {$y + $west_pin_pitch}]
}

# Every port must have its place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports unplaced"
}

# Cut the rows under the north keep-out of the middle row, so that tapcell
# puts no tap inside it, where check_placement would fail it (DPL-0004)
foreach macro $middle_macros {
  lassign $macro inst left bottom right top
  set west [expr {round(($left - $macro_halo) * $dbu)}]
  set east [expr {round(($right + $macro_halo) * $dbu)}]
  set south [expr {round($top * $dbu)}]
  set north [expr {round(($top + $north_face_keepout) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $north || [$box yMax] <= $south || [$box xMax] <= $west || [$box xMin] >= $east} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set row_west [$box xMin]
    set row_east [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($west - $row_west) / $spacing}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_west $y $orient HORIZONTAL $sites $spacing
    }
    set start [expr {$row_west + (($east - $row_west + $spacing - 1) / $spacing) * $spacing}]
    set sites [expr {($row_east - $start) / $spacing}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $spacing
    }
  }
}

# Tap cells
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage $::env(STAGE_ODB)
