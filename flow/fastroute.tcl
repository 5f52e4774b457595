# Routing layers and the global router's track allowance

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.25
# M6 is the one layer along x over the macro stacks, where the buses and the
# bank nets cross them between the strap via stacks. It gets no reserve, since
# the detailed router has room there that the stock reserve withholds.
set_global_routing_layer_adjustment M6 0.0
set_routing_layers -signal $layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
