# Signals stay on Metal2 to Metal5. The global router's range reaches
# TopMetal1 only to free Metal5 over the SRAMs (flow/fastroute.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
