# Port delays follow the built tree, so the SDC is read again before repair
set ::clock_tree_built 1
source $::env(LSU_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
