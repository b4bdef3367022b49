# GLOBAL ROUTING LAYERS
# The same adjustments as placement read (LAYER_ADJUSTMENTS, if the level
# gives its own). Metal2 carries the cells' pin access, so it keeps the least
# for routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments [list Metal2 0.65 Metal3 0.5 Metal4-$::env(MAX_ROUTING_LAYER) 0.15]
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
  set adjustments $::env(LAYER_ADJUSTMENTS)
}
foreach {layers share} $adjustments {
  set_global_routing_layer_adjustment $layers $share
}
