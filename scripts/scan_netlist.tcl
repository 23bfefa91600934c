# Netlist for the scan shift simulation

set odb $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)

puts "scan_netlist: reading $odb"
read_db $odb
set block [ord::get_db_block]

# Stop on a scan port that the bench would drive or read in vain
set missing 0
foreach direction {in out} {
  for {set index 0} {$index < 16} {incr index} {
    set port [$block findBTerm "scan_${direction}\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      puts "scan_netlist: FAIL  scan_${direction}\[$index\] is missing or unconnected"
      incr missing
    }
  }
}
foreach name {scan_en test_mode core_clk lck0 lck1 lck2 lck3 pclk} {
  if {[$block findBTerm $name] eq "NULL"} {
    puts "scan_netlist: FAIL  port $name is missing"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# Leave out the cells that have only supply pins, such as taps and fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals [lsearch -all -not -inline [lmap mterm [$master getMTerms] {$mterm getSigType}] {[PG]*}]
  if {![llength $signals]} {
    lappend physical $name
  }
}
puts "scan_netlist: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $netlist
puts "scan_netlist: wrote $netlist"
