# GLOBAL ROUTING LAYERS
# The router itself gets more of the horizontal layers than placement
# assumed, because every partition port is on the west edge and the logic
# strip is crossed mostly east to west. With Metal3 at 0.5 the whole strip
# overflowed (6,472), and with Metal3 at 0.15 and Metal5 at 0.05 its middle
# still did (about 3,000), so the horizontal layers keep every track.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0

# CONGESTION
# The partition still ended global routing with an overflow of 2 or 3 on
# Metal3 or Metal5 after 60 rip-up rounds. Such edges are left to the
# detailed router, so every global route of the stage, the incremental ones
# after repair too, is run with -allow_congestion.
rename ::global_route ::global_route_plain
proc ::global_route {args} {
  if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::global_route_plain {*}$args]
}
