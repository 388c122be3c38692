# After global placement: macro check

source $::env(COMMON_FLOW)/flow_checks.tcl
check_macros
