# After the power grid: pins, then the supply and macro checks

source $::env(BANK_FLOW)/pins.tcl
source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies -floorplanning
check_macros
