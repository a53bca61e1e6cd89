# signals on Metal2 to Metal5, Metal1 for pin access only; Metal2 and Metal3 keep room for the cells' pin access,
# which shortens detailed routing. With Metal3 at 0.5 and the upper layers at 0.15, global routing overflowed at the
# ends of the frame buffers' middle channel (route-9, route-10), where the read data leave the column.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
