# -----------------------------------------------------------------------------
# fastroute.tcl  Global routing layers and capacity adjustments
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 holds most cell pin access and Metal3 the rest, so the global router
# sees less of their capacity than of the layers above. Metal5 also carries the
# macro grid straps, which are obstructions already.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
