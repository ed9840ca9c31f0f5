# Bad input for the chain check: chain 3 cut in its middle, a clk flop
# moved from chain 0 into chain 7, and chain 7 beginning and ending on a
# synchronizer's first stage
set block [ord::get_db_block]

# The pin that continues a chain after a net: a scan input, or the input of
# the buffer or delay cell that drives a scan_out port
proc case_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
    set output [[$inst getFirstOutput] getNet]
    if {[llength [lsearch -all -inline -glob [lmap port [$output getBTerms] { $port getName }] scan_out*]]} { return $iterm }
    set found [case_next $output]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc case_chain {block index} {
  set pins {}
  set pin [case_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$pin ne "" && [[$pin getMTerm] getName] eq "SCD"} {
    lappend pins $pin
    set pin [case_next [[[$pin getInst] findITerm Q] getNet]]
  }
  return $pins
}

proc case_move {pin net} {
  $pin disconnect
  $pin connect $net
}

# the flop's successor takes its scan input net
proc case_remove {pin} {
  set next [case_next [[[$pin getInst] findITerm Q] getNet]]
  case_move $next [$pin getNet]
  $pin disconnect
}

proc case_insert_first {block pin index} {
  set next [case_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set link [$next getNet]
  case_move $pin $link
  case_move $next [[[$pin getInst] findITerm Q] getNet]
}

proc case_insert {pin after} {
  set link [[$after findITerm Q] getNet]
  set next [case_next $link]
  case_move $pin $link
  case_move $next [[[$pin getInst] findITerm Q] getNet]
}

[lindex [case_chain $block 3] 300] disconnect

set moved [lindex [case_chain $block 0] 50]
case_remove $moved
case_insert $moved [[lindex [case_chain $block 7] 20] getInst]

set chain [case_chain $block 7]
set first [lsearch -inline -glob [lmap pin $chain { list [[$pin getInst] getName] $pin }] $::plan(first_stage)]
if {$first eq ""} { error "chain 7 holds no synchronizer first stage" }
set first [lindex $first 1]
case_remove $first
case_insert $first [[lindex [case_chain $block 7] end] getInst]

set chain [lrange [case_chain $block 7] 1 end-1]
set first [lsearch -inline -glob [lmap pin $chain { list [[$pin getInst] getName] $pin }] $::plan(first_stage)]
if {$first eq ""} { error "chain 7 holds no second synchronizer first stage" }
set first [lindex $first 1]
case_remove $first
case_insert_first $block $first 7
