# Metal2 carries the cell pins and the SRAM pins, so it gets the largest
# reserve; the upper layers are left nearly whole for long wires. The
# vertical layers keep 0.05 less than the stock reserve, because every wire
# between the two channels crosses row B beside the geometry SRAM, and one
# track more there clears the global route.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
