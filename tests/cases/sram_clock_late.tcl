# Bad input for the clock group report: two delay cells more ahead of the SRAM branch
set block [ord::get_db_block]
# The tool appends a number to the name that the branch script gives.
set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] sram_clock_root*]
if {[llength $roots] != 1} { error "[llength $roots] instances named sram_clock_root*" }
set root [$block findInst [lindex $roots 0]]
lassign [$root getLocation] x y
set dbu [$block getDbUnitsPerMicron]
foreach step {1 2} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins [$root getName]/A]] \
    -buffer_name late_delay -net_name late_delay_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 5.0}]]
}
