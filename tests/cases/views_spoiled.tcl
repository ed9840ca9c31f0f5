# Bad input for the view check: the slow model's setup on m_req_addr[5] made
# 0.5 ns looser, and the LEF without its m_req_valid pin (tclsh views_spoiled.tcl DIR)
set dir [lindex $argv 0]

set channel [open $dir/lsu_slow.lib]
set text [read $channel]
close $channel
set start [string first {pin("m_req_addr[5]")} $text]
set start [string first "setup_rising" $text $start]
set end [string first "\}\n      \}" $text $start]
set arc [string range $text $start $end]
set arc [regsub -all {values\("([-0-9.]+)"\)} $arc {values("[format %.5f [expr {\1 - 0.5}]]")}]
set text [string replace $text $start $end [subst -nobackslashes -novariables $arc]]
set channel [open $dir/lsu_slow.lib w]
puts -nonewline $channel $text
close $channel

set channel [open $dir/lsu.lef]
set text [read $channel]
close $channel
regsub {  PIN m_req_valid\n.*?  END m_req_valid\n} $text {} text
set channel [open $dir/lsu.lef w]
puts -nonewline $channel $text
close $channel
