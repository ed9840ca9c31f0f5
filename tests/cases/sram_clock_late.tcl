# Bad input for the clock group report: two delay cells more ahead of the SRAM branch
set block [ord::get_db_block]
set root [$block findInst sram_clock_root]
if {$root eq "NULL"} { error "no sram_clock_root" }
lassign [$root getLocation] x y
set dbu [$block getDbUnitsPerMicron]
foreach step {1 2} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins sram_clock_root/A]] \
    -buffer_name late_delay -net_name late_delay_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 5.0}]]
}
