# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CAPACITY
# Over the tiles M6 is the top's only horizontal layer, and about 1,800 nets cross the middle
# of the block from east to west (top-15). M6 and M7 carry long straight wires with no cell
# pins, so they keep nearly their whole capacity. The lower layers keep the platform's margin
# for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.05
