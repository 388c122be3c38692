# After detailed placement every cell sits on a row, so the supplies must reach all of them.

source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies
