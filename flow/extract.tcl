# Molasse-EVM parasitic extraction

source flow/config.tcl
source flow/common.tcl
read_db $::env(EXTRACT_ODB)
read_libraries

# Extract each corner with the kit's rules, maximum RC at the slow corner
# and minimum at the fast one, as the sign-off does. The extractor re-encodes
# every wire and drops the router's patches, so this session never saves the
# database.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc} {slow max fast min} {
  define_process_corner -ext_model_index 0 $rc
  extract_parasitics -ext_model_file $rules.$rc.calibre
  write_spef $::env(SPEF_PREFIX)_$corner.spef
  puts "extract: wrote $::env(SPEF_PREFIX)_$corner.spef"
}
