# After the power grid: supply and macro checks

source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies -floorplanning
check_macros
