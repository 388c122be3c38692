# After detailed placement every cell sits on a row, so the supplies must reach all of them.
# Buffers from repair and scan come with their supply pins open.

global_connect
source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies
