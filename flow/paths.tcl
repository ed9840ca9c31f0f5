# Worst setup endpoints grouped by start and end register (REPORT_ODB, REPORT_OUT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(LSU_SDC)
estimate_parasitics -placement

proc group_name {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Z0-9_]+_} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set points [get_property $path points]
  set start [group_name [get_property [lindex $points 0] pin]]
  set end [group_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set cells {}
  set logic_delay 0.0
  set previous 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_name [get_property $cell liberty_cell]]
      if {![string match sg13g2_buf* $lib_cell]} {
        lappend cells $lib_cell
        set logic_delay [expr {$logic_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set key "$start -> $end"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [llength $cells] $logic_delay]
  }
  lassign [dict get $groups $key] worst count depth delay
  dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {max($depth, [llength $cells])}] [expr {max($delay, $logic_delay)}]]
}

set channel [open $::env(REPORT_OUT)/path_groups.txt w]
puts $channel [format "%-8s %6s %6s %8s  %s" slack count depth logic_ns "start -> end"]
foreach {key value} [lsort -stride 2 -index {1 0} -real $groups] {
  lassign $value worst count depth delay
  puts $channel [format "%8.2f %6d %6d %8.2f  %s" $worst $count $depth $delay $key]
}
close $channel
