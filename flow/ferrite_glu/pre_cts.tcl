# Before the clock tree: SRAM and partition clocks off the net

source $::env(COMMON_FLOW)/macro_clock.tcl
source $::env(TOP_FLOW)/partition_clock.tcl
detach_macro_clocks
split_partition_clocks
