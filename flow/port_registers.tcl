# Port registers: flops whose data input is timed from a port, or whose
# output is timed to one. The scan enable, test mode and resets reach every
# flop through other pins and are left out. Returns a dict of their
# instance names (OpenSTA's names). The clocks check of sign-off bounds
# these registers by their own mean arrival (port skew).
proc port_register_names {} {
  set port_instances {}
  set control {clk pclk rst_n prst_n test_mode scan_en}
  set data_inputs [lmap port [all_inputs] { expr {[get_name $port] in $control ? [continue] : $port} }]
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[string match */D [get_full_name $pin]]} { dict set port_instances [get_name [$pin instance]] 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} { dict set port_instances [get_name [$pin instance]] 1 }
  }
  return $port_instances
}
