# signals on Metal2 to Metal5, Metal1 for pin access only; Metal2 and Metal3 keep room for the cells' pin access,
# which shortens detailed routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
