# Pin tables of the integration notes from a database of each revision (PIN_TABLE_A, PIN_TABLE_B)

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/plan.tcl

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set blocks [list [load $::env(PIN_TABLE_A)] [load $::env(PIN_TABLE_B)]]

proc microns {block value} {
  return [format %.2f [expr {$value / double([$block getDbUnitsPerMicron])}]]
}

proc first_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

# every port of both databases in exactly one order file
set ordered {}
foreach side {west east north} {
  foreach name [plan_read_order $root/flow/pins/$side.order] { dict set ordered $name $side }
}
foreach block $blocks {
  set ports [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] isSpecial] ? [continue] : [$bterm getName]} }]
  set missing [lmap name $ports { expr {[dict exists $ordered $name] ? [continue] : $name} }]
  if {[llength $ports] != [dict size $ordered] || [llength $missing]} {
    error "[$block getName]: [llength $ports] ports against [dict size $ordered] ordered, not ordered: $missing"
  }
}

proc source_name {path} {
  if {[regexp {flow/([^/]+)/results/.*/([^/]+)\.odb$} $path -> run stage]} { return "run $run ($stage)" }
  return [file tail $path]
}
puts ".. Printed by scripts/pin_table.tcl (make pin-table) from [source_name $::env(PIN_TABLE_A)] for"
puts "   revision A and [source_name $::env(PIN_TABLE_B)] for revision B. Not edited by hand."
puts ""

# Groups of the order files: centre of the first and the last bit along the
# edge, in revision A and revision B
puts ".. list-table:: Pin groups, centres along the edge in um (A, B)"
puts "   :header-rows: 1"
puts ""
puts "   * - edge"
puts "     - group"
puts "     - pins"
puts "     - first"
puts "     - last"
foreach side {west east north} {
  set channel [open $root/flow/pins/$side.order]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set first $line
    set last $line
    set count 1
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> base high low]} {
      set first "$base\[$high\]"
      set last "$base\[$low\]"
      set count [expr {abs($high - $low) + 1}]
    }
    set centres {}
    foreach name [list $first $last] {
      lappend centres [join [lmap block $blocks {
        set box [first_box $block $name]
        if {$side eq "north"} {
          microns $block [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          microns $block [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }] {, }]
    }
    puts "   * - $side"
    puts "     - ``$line``"
    puts "     - $count"
    puts "     - [lindex $centres 0]"
    puts "     - [lindex $centres 1]"
  }
}
puts ""

# every pin: layer and centre in both revisions
puts ".. csv-table:: Pin centres in um"
puts "   :header: pin, edge, layer, x (A), y (A), x (B), y (B)"
puts ""
foreach side {west east north} {
  foreach name [plan_read_order $root/flow/pins/$side.order] {
    set fields [list $name $side [[[first_box [lindex $blocks 0] $name] getTechLayer] getName]]
    foreach block $blocks {
      set box [first_box $block $name]
      lappend fields [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]] [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    puts "   [join $fields {, }]"
  }
}
