# Before the clock tree: SRAM clocks off the tree

source $::env(COMMON_FLOW)/macro_clock.tcl
detach_macro_clocks
