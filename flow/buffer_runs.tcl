# Runs of single-load buffers left by the timing repairs
#
# The global router merges a removed buffer's two nets into one route
# (remove_buffers) only on routes of its own: on guides read back from a
# routed database it stops with GRT-0703, so the runs are removed in the
# global-route stage (flow/post_global_route.tcl), not on the route.

# Runs of three or more single-load buffers that the timing repair named
# rebuffer*, end to end. In run main21 ten such sg13g2_buf_8 in a row added
# about 1 ns to the worst setup path (m_req_addr[23] into u_tcm.enable_q[2]),
# and run main22's route held 11 runs of three or more single-load buffers,
# five of them rebuffer cells only (26 cells): such a buffer on a short wire
# adds only its own delay. Buffers named wire* or place* (repeaters of long
# wires, placement buffering) are left. Returns the runs, each from its
# head to its tail.
proc buffer_runs {} {
  set block [ord::get_db_block]
  set single {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [buffer_nets $inst] in out
    if {$in eq "NULL" || $out eq "NULL" || [buffer_sole_load $out] eq "NULL"} continue
    dict set single [$inst getName] 1
  }
  set runs {}
  dict for {name _} $single {
    set inst [$block findInst $name]
    set driver [[lindex [buffer_nets $inst] 0] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $single [[$driver getInst] getName]]} continue
    set run [list $name]
    while 1 {
      set next [buffer_sole_load [lindex [buffer_nets $inst] 1]]
      if {$next eq "NULL" || ![dict exists $single [$next getName]]} break
      lappend run [$next getName]
      set inst $next
    }
    if {[llength $run] >= 3} { lappend runs $run }
  }
  return $runs
}

proc buffer_nets {inst} {
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} { set out $net } elseif {[$iterm isInputSignal]} { set in $net }
  }
  return [list $in $out]
}

proc buffer_sole_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength [$net getBTerms]] || [llength $loads] != 1} { return NULL }
  return [lindex $loads 0]
}

# Removes the runs; returns the number of buffers removed
proc remove_buffer_runs {} {
  set runs [buffer_runs]
  set removed {}
  foreach run $runs { lappend removed {*}$run }
  # remove_buffers with no name removes every buffer, the clock tree's too
  if {[llength $removed]} { remove_buffers {*}$removed }
  utl::info FLW 956 "removed [llength $removed] buffers in [llength $runs] runs of single-load rebuffer cells"
  return [llength $removed]
}
