# After the clock tree: regions and sinks balanced, partition and SRAM clocks
# onto the tree, scan chains by leaf, then repair

# Both are placed by timing, so the tree is propagated first.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_FLOW)/region_balance.tcl
source $::env(TOP_FLOW)/clock_balance.tcl
detailed_placement
attach_partition_clocks
remove_unused_trunk
attach_macro_clocks

# A delay pad that feeds an SRAM's clock buffer also drives that buffer's
# long wire, which slows the pad's edge past the clock slew limit and makes
# the leaf behind the pad late, so such a pad gets the tree's buffer.
set tree_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set pad [$driver getInst]
  if {[[$pad getMaster] getName] ne "BUFx2_ASAP7_75t_L"} continue
  $pad swapMaster $tree_buffer
  puts "post_cts: [$pad getName] feeds [$inst getName], now [$tree_buffer getName]"
}

source $::env(TOP_FLOW)/scan_reorder.tcl
detailed_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Slew and load before timing repair
# Repair after placement meets the 100 ps data slew on placement estimates
# only, and the partition's routed layout had 492 pins over it with nothing
# repaired after the tree (runs/merge_bank_third_route.rst). The top repairs
# its design rules once more here, against 80% of the limits.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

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
