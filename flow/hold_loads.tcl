# Hold misses mended at the failing load pin
#
# repair_timing -hold puts its delay cell at the driver of the endpoint's net,
# ahead of every load that misses hold there. On a net that also fans out
# across the block this slows all of its loads: in run main8 one delay cell
# ended up driving the injection-mask net, 1,090 fF and -5.90 ns of setup.
# Here each failing register input gets a delay cell of its own, which
# delays nothing else. repair_timing then only sees what is left.

proc hold_at_loads {margin} {
  set steps {
    {0.08 sg13g2_dlygate4sd1_1 0.4}
    {0.16 sg13g2_dlygate4sd2_1 0.8}
    {1.00 sg13g2_dlygate4sd3_1 1.4}
  }
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < 8} {incr round} {
    set inserted 0
    set skipped 0
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    set ends {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
      lappend ends [list $pin [expr {$margin - [get_property $path slack]}]]
    }

    # Paths are stale once the setup search runs or a cell goes in. The
    # setup slack of every failing pin is therefore read once, before the
    # first cell of the pass goes in, so that the pass times setup once
    # rather than once a cell: a delay cell at one load pin lies on no path
    # to another, and changes only the load on its driver's net.
    set setups [lmap end $ends { get_property [lindex $end 0] slack_max }]
    foreach end $ends setup $setups {
      lassign $end pin need
      foreach step $steps {
        lassign $step up_to cell setup_cost
        if {$need <= $up_to} break
      }
      if {$setup < $setup_cost} {
        incr skipped
        continue
      }
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_load -net_name hold_load_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr inserted
    }
    incr total $inserted
    utl::info FLW 960 "hold at loads, round $round: [llength $paths] endpoints under $margin ns, $inserted delay cells, $skipped left for want of setup slack"
    if {!$inserted} break
  }
  return $total
}
