# After the clock tree: SRAM clocks onto the register tree, then repair

# The SRAM buffers are placed by timing, so the tree is propagated first.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# Long clock wires
# The builder hung two leaf buffers of the request port 65 to 72 um away on a
# branch of the south half, and the buffers that the wire split put into
# that branch made their registers 88 ps later than the mean at SS. Leaves,
# registers and pairs of clock gates that lie far from their driver move to
# a nearer one of the same clock domain before the split.
source $::env(BANK_FLOW)/clock_leaves.tcl
move_far_leaves $::env(CLOCK_MAX_WIRE_UM)
move_far_sinks $::env(CLOCK_MAX_SINK_UM)
split_far_gates $::env(CLOCK_MAX_WIRE_UM)
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)

attach_macro_clocks
repair_clock_slew $::env(CLOCK_SLEW_TARGET_PS) $::env(CLOCK_SLEW_BUFFERS)
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Slew before hold
# Timing-driven placement and legalization move cells after the placement
# repair, so slews are repaired again on the placed tree.
estimate_parasitics -placement
repair_design_helper

# The flow takes the aged derates at the fast corner as well, which already
# adds about 20 ps of hold pessimism on the tree, so the margin drops to 10 ps
# here. Sign-off times each corner with its own derates.
set ::env(HOLD_SLACK_MARGIN) 10
source $::env(COMMON_FLOW)/post_cts.tcl
global_connect
source $::env(COMMON_FLOW)/flow_checks.tcl
check_supplies
