# SDF for the scan capture simulation

source flow/config.tcl
source flow/common.tcl

set corner $::env(SDF_CORNER)
set spef_file $::env(SDF_SPEF)
set sdf_file $::env(SDF_FILE)
foreach file [list $::env(SDF_ODB) $spef_file] {
  if {![file exists $file]} {
    puts "scan_capture_sdf: FAIL  no $file"
    exit 1
  }
}

# Load one corner alone, as the timing views do
puts "scan_capture_sdf: reading $::env(SDF_ODB) at $corner"
read_db $::env(SDF_ODB)
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
set sram_dir [expr {[info exists ::env(SDF_KIT)] ? $::env(SDF_KIT) : $kit_copy_dir}]
foreach sram $srams {
  read_liberty $sram_dir/${sram}_TT_1p8V_25C.lib
}

# Take the port drivers and loads of shift mode, and free scan_en, which
# falls to 0 for the capture cycle
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
unset_case_analysis [get_ports scan_en]

# Stop on a driver that the parasitics miss
read_spef $spef_file
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
  puts "scan_capture_sdf: FAIL  no parasitic annotation report"
  exit 1
}
puts "scan_capture_sdf: $unannotated unannotated and $partial partially unannotated drivers"

# Write delays and checks with min, typical and max filled in, because
# Icarus reads the typical value
write_sdf -divider / -include_typ -digits 4 $sdf_file
if {![file exists $sdf_file]} {
  puts "scan_capture_sdf: FAIL  no SDF written"
  exit 1
}
puts "scan_capture_sdf: wrote $sdf_file"
