# Figures and worst paths of one database for the run table (REPORT_ODB, REPORT_OUT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {/[45]_} $::env(REPORT_ODB)]} { set ::clock_tree_built 1 }
read_sdc $::env(LSU_SDC)
if {[llength [[ord::get_db_block] getNets]] && [regexp {/5_} $::env(REPORT_ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out $::env(REPORT_OUT)
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set clk_path [lindex [find_timing_paths -path_delay max -to [get_clocks clk] -sort_by_slack] 0]
set clk_wns [expr {$clk_path eq "" ? "none" : [get_property $clk_path slack]}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {$area + $size}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

set channel [open $out/figures.txt w]
puts $channel [format "wns_ns %.3f" [sta::time_sta_ui $wns]]
puts $channel "clk_wns_ns $clk_wns"
puts $channel [format "tns_ns %.3f" [sta::time_sta_ui $tns]]
puts $channel [format "hold_ns %.3f" [sta::time_sta_ui $hold]]
puts $channel [format "cell_area_um2 %.0f" $area]
puts $channel [format "utilization_pct %.1f" [expr {100 * $area / ($core_area - $macro_area)}]]
close $channel

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $out/paths_setup.txt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end > $out/endpoints_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 > $out/paths_hold.txt
report_tns > $out/tns.txt
report_worst_slack -max >> $out/tns.txt
report_worst_slack -min >> $out/tns.txt
