# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Every north-south wire of the memory columns crosses the gap between
# them, where Metal2 and Metal4 are the only vertical layers. Metal2 keeps
# 0.45 of its tracks back for pin access, which leaves the gap enough
# vertical capacity.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
