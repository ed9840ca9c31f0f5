# Signals on Metal2 to Metal5. Over the SRAMs only Metal5 is free, and Metal4
# carries little but vertical wires in the bands, so both keep more of their
# tracks than Metal2 and Metal3, which serve the cells' pins.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# With Metal5 as its top layer the global router gives Metal5 no capacity
# over the SRAMs, although their views block only Metal1 to Metal4, and
# every wire across an SRAM then overflows (run g1). TopMetal1 therefore
# closes the router's layer range with all of its capacity taken, and the
# detailed router gets Metal5 back as its top layer (flow/pre_detail_route.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0
