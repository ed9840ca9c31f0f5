# Port timing of a Liberty view against its block's (VIEWS_DIR, VIEWS_CORNER), in sta

set dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
source [file join [file dirname [info script]] check_lib.tcl]

read_liberty $dir/lsu_$corner.lib
read_verilog $dir/check/wrapper.v
link_design lsu_view
read_sdc $dir/check/wrapper.sdc

# The model keeps the worst path of each arc, so its slack must equal the
# block's within table interpolation
set tolerance 0.010
set channel [open $dir/check/block_$corner.txt]
set rows [split [string trim [read $channel]] "\n"]
close $channel
check liberty [expr {[llength $rows] > 0}] "[llength $rows] ports from the block at $corner"
foreach row $rows {
  lassign $row port block_setup block_hold
  set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
  set found {}
  foreach delay {max min} {
    set paths [find_timing_paths $direction [get_ports $port] -path_delay $delay -group_path_count 1]
    lappend found [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : ""}]
  }
  lassign $found model_setup model_hold
  set ok [expr {$model_setup ne "" && $model_hold ne "" && $block_setup ne "" && $block_hold ne ""
                && abs($model_setup - $block_setup) <= $tolerance && abs($model_hold - $block_hold) <= $tolerance}]
  check liberty $ok "$port at $corner: setup slack $model_setup ns in the model, $block_setup in the block; hold $model_hold, $block_hold"
}

if {[llength $failures]} {
  puts "VIEWS MODEL CHECK FAIL: $corner"
  exit 1
}
puts "VIEWS MODEL CHECK PASS: $corner"
