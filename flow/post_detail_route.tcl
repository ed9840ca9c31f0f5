# Antenna and router repair on the routed design
#
# The route is saved first, so that this stage can be rerun alone from it
# (make flow-eco). Diodes then go in where a net is still over the antenna
# ratio, and nets that the router leaves in a marker are ripped up and
# routed again. Each round restarts the router from its first pass (8,636
# violations after it on run main8's route, run e8), so there is one of
# each.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_repair $::all_args
