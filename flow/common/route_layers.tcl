# Signal layers of the level, and clock trunks on their own pair
# The router applies the clock range only to clock nets that drive no
# register, so the leaf nets keep every signal layer.

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join $::env(CLOCK_TRUNK_LAYERS) -]
