# After the power grid: supply and macro checks

source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies -floorplanning
check_macros

# Room at the lane store's east pin edge
# The rows already end 2 um off the pin edge, with an end cap each. The
# blockage starts just past those end caps, since a fixed cell under a
# blockage fails the placement check, and reaches 8 um off the edge.
global floorplan
source $::env(TOP_PLAN_TCL)
set pin_edge [expr {$floorplan(lane_x) + 2 * $floorplan(sram_width)}]
set lane_top [expr {$floorplan(lane_y) + $floorplan(lane_rows) * $floorplan(lane_row_pitch)}]
create_blockage -region [list [expr {$pin_edge + $floorplan(halo) + 0.216}] [expr {$floorplan(lane_y) - $floorplan(halo)}] \
  [expr {$pin_edge + 8.0}] [expr {$lane_top + $floorplan(halo)}]]
