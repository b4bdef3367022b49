# ROUTING LAYERS
# Placement reads these adjustments for its congestion estimate, and spreads
# the logic strip by them. A level can give its own in LAYER_ADJUSTMENTS,
# which the global routing stage then reads as well.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments [list Metal2 0.65 Metal3 0.5 Metal4-$::env(MAX_ROUTING_LAYER) 0.15]
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  set adjustments $::env(LAYER_ADJUSTMENTS)
}
foreach {layers share} $adjustments {
  set_global_routing_layer_adjustment $layers $share
}
