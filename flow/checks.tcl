# Flow checks on a placed database (CHECK_ODB, CHECK_SDC, CHECK_EDIT)

source [file join [file dirname [info script]] plan.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# bad-input cases spoil the database first
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {check message} {
  lappend ::failures $check
  puts "FAIL $check: $message"
}

# constraints: every object query of the SDC must find something
set ::misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found]} { lappend ::misses "QUERY $args" }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach miss $::misses { fail constraints "matches nothing: $miss" }

# endpoints
set report [file join $::env(LOG_DIR) checks_unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} continue
  fail endpoints "unconstrained endpoint $pin"
}
close $channel

# macros: fixed, inside the core, on the manufacturing grid, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} { fail macros "$name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail macros "$name is off the manufacturing grid at $x $y" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement} message]} { fail macros "check_placement: $message" }

# supplies: every supply pin on a supply net, and both grids connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail supplies "check_power_grid on $net: $message" }
}

if {[llength $failures]} {
  puts "CHECKS FAIL: [lsort -unique $failures]"
  exit 1
}
puts "CHECKS PASS"
