# GLOBAL ROUTING LAYERS
# Metal2 is kept lightly loaded, since crowding it slows detailed routing most.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_LAYERS)]} {
  set_routing_layers -clock $::env(CLOCK_LAYERS)
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
