# Timing repair adds buffers with their supply pins open.

global_connect
source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies
