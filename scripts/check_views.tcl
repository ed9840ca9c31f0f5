# Hand-off views against their final database at one corner (VIEWS_ODB, VIEWS_DIR)

set root [file normalize [file join [file dirname [info script]] ..]]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $root/flow/plan.tcl
set dir $::env(VIEWS_DIR)

source [file join [file dirname [info script]] check_lib.tcl]

proc finish {} { check_finish "VIEWS CHECK" }

set corners [sta::scenes]
if {[llength $corners] != 1} {
  check corner 0 "one corner must be loaded, found: $corners"
  finish
}
set corner [lindex $corners 0]

# The model's session reads this corner's table, so an old one goes first
file delete $dir/check/block_$corner.txt

# every view present and not empty
set names [list lsu.gds lsu.lef lsu.v lsu_func.sdc lsu_shift.sdc]
foreach view {slow typ fast} { lappend names lsu_$view.lib lsu_$view.spef }
set missing [lmap name $names { expr {[file exists [file join $dir $name]] && [file size [file join $dir $name]] > 0 ? [continue] : $name }}]
check files [expr {![llength $missing]}] "[expr {[llength $names] - [llength $missing]}] of [llength $names] views in $dir [lrange $missing 0 5]"
if {[llength $missing]} { finish }

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

# LEF: size, every port with its shapes, supply pins on TopMetal1 and
# obstructions on the block's own layers
if {$corner eq "typ"} {
  set channel [open $dir/lsu.lef]
  set text [read $channel]
  close $channel
  set pins {}
  set uses {}
  set obstructions {}
  set pin ""
  set layer ""
  set in_obstruction 0
  set unread {}
  set size ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
      set size [list [format %.3f $width] [format %.3f $height]]
    } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
      dict set pins $pin {}
    } elseif {[regexp {^USE (\S+) ;$} $line -> use] && $pin ne ""} {
      dict set uses $pin $use
    } elseif {[regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$line eq "OBS"} {
      set in_obstruction 1
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      if {$in_obstruction} { dict set obstructions $layer 1 }
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
      if {$pin ne ""} {
        dict lappend pins $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]]
      }
    } elseif {$line eq "END" && $in_obstruction} {
      set in_obstruction 0
    } elseif {$line ni {"" "PORT" "END" "END UNITS" "END LIBRARY" "UNITS"} &&
              ![regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|MACRO|FOREIGN|CLASS|DIRECTION|SHAPE|ORIGIN|SYMMETRY|END lsu)} $line]} {
      lappend unread $line
    }
  }
  check lef [expr {![llength $unread]}] "[llength $unread] lines not read [lrange $unread 0 2]"
  set die [$block getDieArea]
  set die_size [list [microns [$die dx]] [microns [$die dy]]]
  check lef [expr {$size eq $die_size}] "size $size um, die $die_size um"

  set wrong {}
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} continue
    incr signal_ports
    set shapes [lsort [concat {*}[lmap bpin [$bterm getBPins] {
      lmap box [$bpin getBoxes] {
        list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
      }
    }]]]
    if {![dict exists $pins $name]} {
      lappend wrong "$name missing"
    } elseif {[lsort [dict get $pins $name]] ne $shapes} {
      lappend wrong "$name at [dict get $pins $name], database $shapes"
    }
  }
  set signal_pins [llength [lmap name [dict keys $pins] { expr {[dict get $uses $name] eq "SIGNAL" ? $name : [continue]} }]]
  check lef [expr {$signal_pins == $signal_ports && ![llength $wrong]}] \
    "$signal_pins signal pins for $signal_ports ports, [llength $wrong] differ from the database [lrange $wrong 0 2]"

  foreach {net use} {VDD POWER VSS GROUND} {
    set expected 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] { incr expected [llength [$bpin getBoxes]] }
    }
    set shapes [expr {[dict exists $pins $net] ? [dict get $pins $net] : {}}]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    check lef [expr {[dict exists $uses $net] && [dict get $uses $net] eq $use && $layers eq "TopMetal1" && [llength $shapes] == $expected}] \
      "$net: [llength $shapes] shapes on $layers, database $expected on TopMetal1"
  }
  check lef [expr {[lsort [dict keys $obstructions]] eq {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}}] \
    "obstructions on [lsort [dict keys $obstructions]]"
}

# Port timing of the block from its own SPEF, each sampled port with no
# budget, so that its slack is what the model must reproduce
read_spef $dir/lsu_$corner.spef
set ::env(VIEWS_SDC) $root/constraints/func.sdc
source $root/scripts/view_constraints.tcl
set inputs {
  clk {m_req_valid m_req_addr[5] m_req_wdata[17] s_req_be[3] axi_rdata[40] axi_bvalid}
  pclk {apb_pwdata[9] apb_paddr[4] apb_psel}
}
set outputs {
  clk {m_req_ready m_rsp_rdata[12] s_rsp_valid axi_awaddr[20] axi_wdata[33] fault_uncorrectable}
  pclk {apb_prdata[3] irq}
}
# Outputs are loaded with 1 fF, the first point of the model's load table.
# This timer takes the larger of a port's load and its net's parasitic
# capacitance instead of their sum (axi_awaddr[20], on an 88 fF net, does
# not move from 0 to 23.4 fF), while the model adds the load, so the two
# part by 5 ps per fF above the first point (run main8).
set load 0.001
set constraints {}
foreach {clock ports} $inputs {
  foreach port $ports { lappend constraints "set_input_delay 0 -clock $clock \[get_ports {$port}\]" }
}
foreach {clock ports} $outputs {
  foreach port $ports {
    lappend constraints "set_output_delay 0 -clock $clock \[get_ports {$port}\]"
    lappend constraints "set_load $load \[get_ports {$port}\]"
  }
}
foreach line $constraints { eval $line }

proc port_slack {direction port delay} {
  set paths [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [format %.4f [get_property [lindex $paths 0] slack]]
}
file mkdir $dir/check
set table [open $dir/check/block_$corner.txt w]
foreach {direction groups} [list in $inputs out $outputs] {
  foreach {clock ports} $groups {
    foreach port $ports {
      set setup [port_slack $direction $port max]
      set hold [port_slack $direction $port min]
      check paths [expr {$setup ne "" && $hold ne ""}] "$port has a timed path at $corner"
      puts $table "$port $setup $hold"
    }
  }
}
close $table

# wrapper netlist and constraints for the model's own session
set directions {}
set bits {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} continue
  set name [$bterm getName]
  set base $name
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} { dict lappend bits $base $bit }
  dict set directions $base [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
}
set names [lsort [dict keys $directions]]
set channel [open $dir/check/wrapper.v w]
puts $channel "module lsu_view ([join $names {, }]);"
foreach name $names {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  lsu u_lsu ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
puts $channel "endmodule"
close $channel
set channel [open $dir/check/wrapper.sdc w]
foreach clock [all_clocks] {
  puts $channel "create_clock -name [get_name $clock] -period [get_property $clock period] \[get_ports [get_name $clock]\]"
}
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel "set_drive 0 \[all_inputs\]"
puts $channel [join $constraints "\n"]
close $channel

finish
