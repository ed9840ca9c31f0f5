# Signals stay on Metal2 to Metal5. The global router's range reaches
# TopMetal1 only to free Metal5 over the SRAMs (flow/fastroute.tcl).
#
# Slew and capacitance repair and antenna diodes on the global route were
# tried here and taken out again: with them the first round of the
# detailed route had 16,297 violations at 30% of its work against 8,538
# without them on the same global route (runs main10 and dxa), and 12,344
# with the repair alone (run dxc).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The route's own thread count (ROUTE_THREADS), also for the repairs after it
set_thread_count $::env(ROUTE_THREADS)
utl::info FLW 949 "detailed route on [thread_count] threads"
