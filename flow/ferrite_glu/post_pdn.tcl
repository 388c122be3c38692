# After the power grid: supply and macro checks

source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies -floorplanning
check_macros

# Drain crossbar fence
# Each drain word's head competes with the other banks' heads for a lane bank
# and takes its grant back in the same cycle. Left free, the placer puts each
# bank's FIFO out east beside the strip that feeds it, and that loop crosses
# the die twice (-74 ps at placement). The fence keeps the crossbar west of
# the partitions, next to the lane store, so only the registered strip segment
# crosses.
set block [ord::get_db_block]
set core [$block getCoreArea]
set bank_x [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "merge_bank"} {
    set bank_x [expr {min($bank_x, [lindex [$inst getLocation] 0])}]
  }
}
set fence_gap [expr {2 * [$block getDbUnitsPerMicron]}]
set fence [odb::dbRegion_create $block drain_xbar_west]
odb::dbBox_create $fence [$core xMin] [$core yMin] [expr {$bank_x - $fence_gap}] [$core yMax]
$fence setRegionType INCLUSIVE
set fenced 0
foreach inst [$block getInsts] {
  if {[string match "u_drain_xbar.*" [$inst getName]]} {
    $fence addInst $inst
    incr fenced
  }
}
if {$fenced == 0} {
  error "post_pdn: no drain crossbar cell found for the west fence"
}
puts "post_pdn: $fenced drain crossbar cells fenced west of x = [expr {($bank_x - $fence_gap) / double([$block getDbUnitsPerMicron])}] um"
