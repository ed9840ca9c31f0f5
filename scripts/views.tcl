# Hand-off views of a final database at one corner (VIEWS_ODB, VIEWS_DIR, VIEWS_CORNER), or the SDC of one mode (VIEWS_MODE)

set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set dir $::env(VIEWS_DIR)

# With several corners loaded, the fast model takes the slow corner's clock
# to output, so each corner is written in a session of its own
set corners [sta::scenes]
if {[llength $corners] != 1} {
  error "views need exactly one corner loaded, found: $corners"
}
set corner [lindex $corners 0]

# The kit has one set of extraction rules, so the three SPEF files carry the
# same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Timing reads the parasitics back from the written SPEF. Extraction alone
# leaves the timer without wire parasitics, which gave a model 0.66 ns off
# in hold on m_req_valid (run main8, typical corner).
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]
set spef [expr {$mode eq "" ? "$dir/lsu_$corner.spef" : "$dir/scratch_$mode.spef"}]
write_spef $spef
read_spef $spef

# mode constraints, resolved against this layout's clock arrivals
if {$mode ne ""} {
  file delete $spef
  set ::clock_tree_built 1
  read_sdc $root/constraints/$mode.sdc
  write_sdc -no_timestamp $dir/lsu_$mode.sdc
  exit
}

# timing model
set ::env(VIEWS_SDC) $root/constraints/func.sdc
source $root/scripts/view_constraints.tcl
write_timing_model -library_name lsu_$corner $dir/lsu_$corner.lib

# abstract and netlist, the same at every corner
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $dir/lsu.lef
  write_verilog $dir/lsu.v
}
