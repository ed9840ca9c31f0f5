# Clock arrival at a pin for one corner, midway between early and late, in ns
proc clock_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {![llength $times]} { error "no propagated clock reaches [get_full_name $pin] at corner $corner" }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
}

# Clocks that reach a pin through the tree
proc clock_pin_clocks {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set clocks {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set tag [[$paths next] tag]
    if {[string match "*(clock prop)*" $tag]} { lappend clocks [lindex $tag 3] }
  }
  $paths finish
  return [lsort -unique $clocks]
}
