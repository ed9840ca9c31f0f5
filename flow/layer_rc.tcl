# Wire parasitics for the estimates from placement to the global route
#
# The platform's per-layer values come from a correlation on small designs.
# On this block the extraction of the detailed route gives long nets more
# wire capacitance than the global route's estimate with those values: for
# 150 nets of 0.15 pF and more drawn at random, run main11d's extraction
# over run main10's estimate on the same nets is 1.58 at the median (1.56
# in sum, 0.67 to 2.92). With the platform's values the repair on the global
# route read -0.42 ns where the extracted route read -1.82 ns (run main11),
# and the weak drivers it left on long nets could only be sized after the
# route. Every capacitance is therefore taken up by that ratio, so that the
# repairs before the route see the loads that the route will have.
# Resistance is the platform's, since the comparison measured capacitance
# only.
#
# Placement keeps the platform's values. With these, the timing-driven
# placer's repairs grew the logic by 19.7% of area (11.5% with the
# platform's values, run main9), it raised its target density to 0.82 to
# hold them, and the first global route after the tree overflowed 365 times
# (287 on Metal4; 177 of the 459 overflowed edges of its congestion report
# lie in the tag channel, run main13), where run main10 had none.
# Where the placer keeps none of its repairs, setup stood at -12.5 ns
# before the repair on the legal placement (run main15). The tree stage
# (flow/sram_clock.tcl) and the global-route stage
# (flow/pre_global_route.tcl) read this file, so that the tree, the repair
# after it and the repair on the global route work with these values.

set ::wire_cap_scale 1.58
set wire_cap_scale $::wire_cap_scale
# Clock nets come out of the route shorter against their estimate: over the
# 964 clock nets of run main20d with more than 0.02 pF estimated, the
# extraction of the route gives 0.78 times the tree database's estimate
# with the ratio above at the median (0.66 to 0.96 between the tenth and
# ninetieth percentiles), so 1.23 times the platform's clock value. With
# 1.58 the tree builder balanced long straight nets against their
# overestimate, and they arrived early once routed: the south-east registers
# at 2.70 ns against a mean of 3.17 ns (run main20d). Thirteen nets that
# cross an SRAM row came out at 1.6 to 5.1 times their estimate, since
# they are routed round the row.
set ::clock_wire_cap_scale 1.23
set clock_wire_cap_scale $::clock_wire_cap_scale
# Sets the layer values with the given capacitance scale (the wire values
# of both net types stay as below)
proc lsu_layer_rc {scale} {
  set resistance {Metal1 8.54576E-03 Metal2 2.53519E-03 Metal3 1.54329E-03 Metal4 6.31424E-04 Metal5 6.84051E-04}
  set capacitance {Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}
  foreach layer [dict keys $resistance] {
    set_layer_rc -layer $layer -resistance [dict get $resistance $layer] \
      -capacitance [expr {[dict get $capacitance $layer] * ($layer eq "Metal1" ? 1.0 : $scale)}]
  }
}
lsu_layer_rc $wire_cap_scale
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $wire_cap_scale}]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $clock_wire_cap_scale}]

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
