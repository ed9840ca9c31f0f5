# Antenna and router repair on the routed design
#
# The router's own antenna round is left out of the flow (run k5). Here the
# route is saved first, so that this stage can be rerun alone from it
# (make flow-eco), and then diodes go in and the touched nets are rerouted,
# round by round, until no net is over the ratio. Nets that the router
# leaves in a marker are then ripped up and routed again.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_repair $::all_args
