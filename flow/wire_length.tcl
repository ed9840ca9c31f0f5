# Repeaters on long wires in every repair of slew and capacitance
#
# The worst paths on run main17's global route, read with the wire
# capacitance of flow/layer_rc.tcl, were long nets that lie within every
# limit of the kit: u_tag_array.capture_w01[0] through a sg13g2_buf_8 that
# drives 0.70 pF to three loads about 2.5 mm away, 1.73 ns from that
# buffer's output to the next cell's, and u_pipe.stop_address[20] through a
# sg13g2_buf_8 with 0.62 pF, 1.94 ns. At the platform's resistance of 1.5 to
# 2.5 ohm/um on Metal2 and Metal3 such a wire's own delay grows with the
# square of its length, so no net runs further than MAX_WIRE_LENGTH_UM
# without a repeater: 800 um keeps a wire's own delay under about 0.22 ns
# on Metal2. The resizer puts the length below which repeaters add delay
# at 1,174 um (RSZ-0065, run main18), from the average signal wire of
# flow/layer_rc.tcl; on Metal2 and Metal3, where these nets were, that
# length is shorter. At placement run main18 put 928 buffers on 844 nets
# (682 long wires), against 241 on 229 nets without the limit.

if {[info commands ::repair_design_helper_flow] eq ""} {
  rename ::repair_design_helper ::repair_design_helper_flow
}
proc ::repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  set args [list -verbose -max_wire_length $::env(MAX_WIRE_LENGTH_UM)]
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  append_env_var args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_design {*}$args
}
