# Stage checks in a fresh session

source flow/config.tcl
source flow/common.tcl

# Read the stage back, because constants that the resizer or the scan
# stitching add are not seen by the timer in the session that made them
load_stage $::env(STAGE_ODB)
check_macros
check_supplies
check_constrained
