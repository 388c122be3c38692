# After global placement: scan chains, then the constraint and macro checks

source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/flow_checks.tcl
check_constraints
check_macros

# Timing-driven placement adds buffers without supplies
global_connect
