# Signals stay on Metal2 to Metal5. The global router's range reaches
# TopMetal1 only to free Metal5 over the SRAMs (flow/fastroute.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Antenna diodes and jumpers from the global route, with 30% margin, so
# that the detailed route runs once with them. On run main9's global route
# this took 186 nets over the ratio to none in 102 s. Run main8 routed with
# neither and left 265 nets over the ratio.
repair_antennas -ratio_margin 30 -iterations 3
check_placement -verbose
global_connect
