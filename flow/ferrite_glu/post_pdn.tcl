# After the power grid: supply and macro checks

source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies -floorplanning
check_macros

# Channels between partitions
# A channel takes only the wires between the strips. Soft blockages there had
# let the clock tree and legalization put a drain FIFO's clock gates and
# leaf buffers into the channel, on a leaf of 667 ps slew
# (runs/top_third_route.rst). So every row segment that lies inside a
# channel is removed, together with its tap cells, and no cell can be placed
# there.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "merge_bank"} {
    lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set channel_rows 0
set channel_taps 0
for {set channel 0} {$channel < [llength $banks] - 1} {incr channel} {
  set left [lindex $banks $channel 1]
  set right [lindex $banks [expr {$channel + 1}] 0]
  set bottom 1e12
  set top -1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      set bottom [expr {min($bottom, [$box yMin])}]
      set top [expr {max($top, [$box yMax])}]
      odb::dbRow_destroy $row
      incr channel_rows
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top
        && [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
      odb::dbInst_destroy $inst
      incr channel_taps
    }
  }
}
if {$channel_rows == 0} {
  error "post_pdn.tcl: no row found in the channels between partitions"
}
puts "post_pdn: $channel_rows rows and $channel_taps tap cells removed from the channels"

# Drain FIFO regions
source $::env(TOP_FLOW)/drain_regions.tcl
