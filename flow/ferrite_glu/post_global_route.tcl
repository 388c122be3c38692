# After global routing: slew once more, hold once more, then the trunk guides

source $::env(COMMON_FLOW)/slew_after_route.tcl

# Hold once more
# The slew repair buffers long nets after the hold repair, and the sinks
# near a new buffer then get their data earlier. On the fifth route 108
# endpoints missed hold at SS by up to 25.9 ps after the hold repair had
# ended at +12 ps, most of them the lane crossbar's waiting beats behind the
# address lanes' tags. Only hold is repaired here, with the same margin.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

source $::env(COMMON_FLOW)/trunk_guides.tcl
