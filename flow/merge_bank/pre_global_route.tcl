# Before global routing: layers, then what the repair after it may change

source $::env(COMMON_FLOW)/route_layers.tcl

# M5 and M6 keep 15% of their tracks for the detailed router instead of the
# platform's 25%. At 25%, 33 gcells among the response pins at the north-west
# edge stayed over capacity once the tree had added 3,583 hold buffers.
set_global_routing_layer_adjustment M5-M6 0.15

# The repair after global routing keeps the 10 ps hold margin of the repair
# after the tree, for the same reason (aged derates at the fast corner too).
set ::env(HOLD_SLACK_MARGIN) 10

# The response chains are left to the ECO, which times them at SS and at FF
# alone. In one session with both corners, the setup repair here took 279
# buffers out of them, and the hold repair then found 3,562 endpoints below
# its margin of 20 ps.
source $::env(BANK_FLOW)/response_chains.tcl
set ::response_chain_count 0
foreach chain [response_chains] {
  lassign $chain port cells endpoint
  set_dont_touch $cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $cells]]
  incr ::response_chain_count
}
puts "pre_global_route: $::response_chain_count response chains held for the ECO"
