# Signals on Metal2 to Metal5. Over the SRAMs only Metal5 is free, and Metal4
# carries little but vertical wires in the bands, so both keep more of their
# tracks than Metal2 and Metal3, which serve the cells' pins.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
