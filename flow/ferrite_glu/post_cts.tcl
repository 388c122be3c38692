# After the clock tree: SRAM clocks onto the register tree, then repair

# The SRAM buffers are placed by timing, so the tree is propagated first.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
attach_macro_clocks
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

set ::env(LEVEL_SDC) $::env(TOP_SDC)
source $::env(COMMON_FLOW)/post_cts.tcl

# Repair's new repeaters off the partition row, then legal again
source $::env(TOP_FLOW)/repeater_paths.tcl
if {[catch {detailed_placement} message]} {
  puts "post_cts: $message"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose
global_connect
source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies
