# Parasitics of the detailed route (ECO_ODB), for a repair round on it
#
# Run in an openroad session of its own by flow/pre_fillcell.tcl. Extracted
# in the session that then routes again, the wires stop the detailed router
# with DRT-1010 (non-orthogonal wires; runs main23 and eft1); read from a
# file written here, they do not (run eft1).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
