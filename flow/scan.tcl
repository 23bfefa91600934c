# Scan replacement and stitching

# Swap every flop for its scan twin, keeping its name. Until the chains are
# stitched, each flop shifts its own output, and scan_en holds them in
# functional mode.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
  }
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set twin [$db findMaster [dict get $::scan_twins $master]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
    incr count
  }
  puts "scan: replaced $count flops"
  set left 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]
        && ![string match *sdf* [$master getName]] && ![string match *sdlclkp* [$master getName]]} {
      incr left
      puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  if {$left} {
    error "scan: $left flops left without scan"
  }
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_root {net} {
  while {1} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "scan: cannot trace the clock through [$inst getName]"
    }
    set net [$input getNet]
  }
}

# Stitch the chains of each clock domain by location. Chains 0 to 10 take the
# core clock in vertical stripes from west to east, chains 11 to 14 the lane
# clocks and chain 15 pclk. Each chain runs south to north in its stripe.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [string match *sdlclkp* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  set plan {core_clk {0 11} lck0 {11 1} lck1 {12 1} lck2 {13 1} lck3 {14 1} pclk {15 1}}
  if {[lsort [dict keys $domains]] ne [lsort [dict keys $plan]]} {
    error "scan: flops on clocks [dict keys $domains], expected [dict keys $plan]"
  }
  dict for {clock chains} $plan {
    lassign $chains first count
    set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {
      list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    }]]
    set size [expr {int(ceil([llength $flops] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
      set stripe [lsort -integer -index 2 [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
      set members [lmap item $stripe { lindex $item 0 }]
      # End no chain on a synchronizer's first stage
      set last [expr {[llength $members] - 1}]
      for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *stage1_reg [[lindex $members $index] getName]]} break
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
      connect_chain [expr {$first + $chain}] $members
    }
    puts "scan: $clock in $count chains of up to $size flops"
  }
}

proc connect_chain {index members} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  # Record the chain in shift order for the flush simulation
  set order [open $::env(REPORT_DIR)/scan_chain_$index.txt w]
  foreach flop $members {
    puts $order "[$flop getName] [[$flop getMaster] getName]"
  }
  close $order

  foreach flop $members {
    set shift_in [$flop findITerm SCD]
    $shift_in disconnect
    $shift_in connect $net
    set net [[$flop findITerm Q] getNet]
  }

  # Drive scan_out from the last flop through the port buffer that held it low
  set port_buffer [[$output getNet] getFirstOutput]
  if {$port_buffer eq "NULL" || [[$port_buffer getInst] findITerm A] eq "NULL"} {
    error "scan: scan_out\[$index\] has no port buffer"
  }
  set buffer_input [[$port_buffer getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net
}
