# After global placement: drain FIFO regions off, lane store keep-out on

# Drain FIFO regions
# The regions steer global placement only. Repair buffers join no group, and
# detailed placement failed on 870 of them that global placement's own repair
# had left inside the regions (DPL-0034).
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  if {![string match drain_fifo_* [$region getName]]} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
if {$removed != 8} {
  error "pre_resize.tcl: found $removed drain FIFO regions, expected 8"
}
puts "pre_resize: $removed drain FIFO regions removed after global placement"

# Room at the lane store's east pin edge
# The rows end 2 um off the pin edge, with an end cap each. The blockage
# starts just past those end caps, since a fixed cell under a blockage fails
# the placement check, and reaches 8 um off the edge. It comes in only now
# because the global placer counts every blockage as taken area inside each
# drain FIFO region, wherever it lies (GPL-0301).
global floorplan
source $::env(TOP_PLAN_TCL)
set pin_edge [expr {$floorplan(lane_x) + 2 * $floorplan(sram_width)}]
set lane_top [expr {$floorplan(lane_y) + $floorplan(lane_rows) * $floorplan(lane_row_pitch)}]
create_blockage -region [list [expr {$pin_edge + $floorplan(halo) + 0.216}] [expr {$floorplan(lane_y) - $floorplan(halo)}] \
  [expr {$pin_edge + 8.0}] [expr {$lane_top + $floorplan(halo)}]]

# Core reset inverters
source $::env(TOP_FLOW)/reset_drivers.tcl
