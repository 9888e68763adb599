# Global route settings

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve most of Metal2 and half of Metal3 for pin access, because the first
# detailed route at a flat 30% ended its first pass with 27,000 shorts and
# spacing faults on Metal2 while Metal4 carried 14% of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
