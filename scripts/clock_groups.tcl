# Insertion delay and skew of the clock groups at every corner (CLOCK_ODB, CLOCK_SDC, CLOCK_EDIT, CLOCK_REPORT, SRAM_CLOCK_NEED)

set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $root/flow/clock_arrival.tcl
source $root/flow/port_registers.tcl
read_db $::env(CLOCK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# bad-input cases spoil the database first
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

set failures {}
proc fail {section message} {
  lappend ::failures $section
  puts "FAIL $section: $message"
}

# Routed wires are extracted with one set of rules for every corner, a
# placed database is estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The timer sees extracted wires only once they are read back. Without
  # this the routed figures were those of bare pins (2.21 ns for 3.20 ns
  # of mean register arrival on run main8).
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# corners: slow and fast must be loaded, typical is reported when it is
set corners {}
set loaded [sta::scenes]
foreach corner {slow typ fast} {
  if {$corner in $loaded} {
    lappend corners $corner
  } elseif {$corner ne "typ"} {
    fail corners "corner $corner is not loaded (loaded: $loaded)"
  }
}

# groups, clock gates aside
set sram_pins {}
set register_pins {}
set pclk_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match *lgcp* [[$inst getMaster] getName]]} continue
  set clocks [clock_pin_clocks $pin]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
  } elseif {"clk" in $clocks} {
    lappend register_pins $pin
  } elseif {"pclk" in $clocks} {
    lappend pclk_pins $pin
  }
}

# Port registers (flow/port_registers.tcl)
set port_instances [port_register_names]
set port_pins [lmap pin $register_pins {
  expr {[dict exists $port_instances [get_name [$pin instance]]] ? $pin : [continue]}
}]

set groups [list \
  "SRAM clock pins" clk $sram_pins \
  "register leaves" clk $register_pins \
  "port registers" clk $port_pins \
  "pclk registers" pclk $pclk_pins]

set report [open $::env(CLOCK_REPORT) w]
puts $report "mode [file rootname [file tail $::env(CLOCK_SDC)]], [file tail $::env(CLOCK_ODB)]"
set header [format "%-18s %-6s %5s %9s %9s %9s %9s %9s" group corner pins mean_ns min_ns max_ns skew_ns spread_ns]
puts $header
puts $report $header
set means {}
foreach {name clock pins} $groups {
  if {![llength $pins]} {
    fail groups "no $name found"
    continue
  }
  foreach corner $corners {
    if {[catch { lmap pin $pins { clock_pin_arrival $pin $corner } } arrivals]} {
      fail arrival "$name at $corner: $arrivals"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict set means $name $corner $mean
    set spread [expr {max($high - $mean, $mean - $low)}]
    set line [format "%-18s %-6s %5d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $corner [llength $pins] $mean $low $high [expr {$high - $low}] $spread]
    puts $line
    puts $report $line
  }
}

# Lead of the SRAM branch over the register leaves. The SRAM input hold
# sets the least lead at the slow corner (doc/plan.rst, Clock plan).
foreach corner $corners {
  if {![dict exists $means "SRAM clock pins" $corner] || ![dict exists $means "register leaves" $corner]} {
    fail lead "no lead at $corner"
    continue
  }
  set lead [expr {[dict get $means "register leaves" $corner] - [dict get $means "SRAM clock pins" $corner]}]
  set line [format "SRAM lead at %s: %.3f ns" $corner $lead]
  puts $line
  puts $report $line
  if {$corner eq "slow" && $lead < $::env(SRAM_CLOCK_NEED)} {
    fail lead [format "%.3f ns at the slow corner, short of %.3f ns" $lead $::env(SRAM_CLOCK_NEED)]
  }
}
close $report

if {[llength $failures]} {
  puts "CLOCK GROUPS FAIL: [lsort -unique $failures]"
  exit 1
}
puts "CLOCK GROUPS PASS"
