# Signals on Metal2 to Metal5. The channels' east-west wires set the limit,
# so Metal3 keeps as many tracks as Metal4 and Metal5, and Metal2, which
# serves the cells' pins, a little more: with 0.3 on Metal2 and Metal3 the
# route after the tree overflowed 3,436 times, with these 1,906 (runs k1, k4).
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# With Metal5 as its top layer the global router gives Metal5 no capacity
# over the SRAMs, although their views block only Metal1 to Metal4, and
# every wire across an SRAM then overflows (run g1). TopMetal1 therefore
# closes the router's layer range with all of its capacity taken, and the
# detailed router gets Metal5 back as its top layer (flow/pre_detail_route.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
