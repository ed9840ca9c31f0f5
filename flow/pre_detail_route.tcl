# The repairs below reroute globally with the global route's own layers
source $::env(FASTROUTE_TCL)

# Slew and capacitance once more on the final global route. The flow's
# last incremental route, after its timing repair, can send a new net on a
# long detour round the SRAM rows: in run main8 a buf_1 drove a 170 um net
# over 5.8 mm of guides, 0.86 pF and 5.4 ns of slew, and set a path of
# -3.49 ns at sign-off.
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Antenna diodes and jumpers from the global route, with 30% margin, so
# that the detailed route runs once with them. On run main9's global route
# this took 186 nets over the ratio to none in 102 s. Run main8 routed with
# neither and left 265 nets over the ratio.
repair_antennas -ratio_margin 30 -iterations 3
check_placement -verbose
global_connect

# Signals stay on Metal2 to Metal5. The global router's range reaches
# TopMetal1 only to free Metal5 over the SRAMs (flow/fastroute.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
