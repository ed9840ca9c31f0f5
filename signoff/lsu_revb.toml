# Revision B: the frozen netlist in the outline narrowed for the neighbor
include = ["signoff/lsu.limits.toml", "signoff/lsu.common.toml"]
design = "design.json"

# the flow run under build/flow, revb for make signoff-revb (-D run=NAME for another)
[vars]
run = "revb"
# revision A's flow run, whose final database is the frozen start
run_a = "main"

# Revision B starts from revision A's final database, as make signoff
# leaves it. The specification keeps the function, the ports and the pin
# order and lets sizing, buffering, macro placement, the clock tree and the
# routing change; the east pins move to the new edge in the same order, so
# pin shapes, placement and outline are not kept.
[frozen]
start = "build/flow/$run_a/results/ihp-sg13g2/lsu/base/6_final.odb"
keep = ["logic", "ports", "pin_order"]
reason = "the frozen netlist in a narrower outline (Celandine LSU: specification, Floorplan), synthesised, placed and routed again from the same RTL, so only sizes, buffers, inverter pairs and clones may differ; ports and pin order are kept. Logic does not hold yet: revision B's scan chains are stitched again by location after its own placement, so the scan input of a flop and the drivers of scan_out connect differently from revision A's. Against the global-route database of run rc7, logic listed 4,567 changes, first scan_out[0] to scan_out[3] and u_miss.state[2], whose scan input comes from another flop there; the rest of the list was not inspected"

# Power from the bench's workload run. The chip feeds the block through its
# TopMetal2 grid, which crosses each TopMetal1 strap at a sixth, a half and
# five sixths of its length. The points below are printed by
# scripts/supply_points.tcl from the power grid of the floorplan.
[power]
workload = "test=workload"
sources.VDD = [
  ["TopMetal1", 1724.68, 204.71], ["TopMetal1", 1724.68, 591.78], ["TopMetal1", 1724.68, 978.84],
  ["TopMetal1", 1649.08, 204.71], ["TopMetal1", 1649.08, 591.78], ["TopMetal1", 1649.08, 978.84],
  ["TopMetal1", 1573.48, 204.64], ["TopMetal1", 1573.48, 591.57], ["TopMetal1", 1573.48, 978.50],
  ["TopMetal1", 1497.88, 204.64], ["TopMetal1", 1497.88, 591.57], ["TopMetal1", 1497.88, 978.50],
  ["TopMetal1", 1422.28, 204.64], ["TopMetal1", 1422.28, 591.57], ["TopMetal1", 1422.28, 978.50],
  ["TopMetal1", 1346.68, 204.64], ["TopMetal1", 1346.68, 591.57], ["TopMetal1", 1346.68, 978.50],
  ["TopMetal1", 1271.08, 204.64], ["TopMetal1", 1271.08, 591.57], ["TopMetal1", 1271.08, 978.50],
  ["TopMetal1", 1195.48, 204.64], ["TopMetal1", 1195.48, 591.57], ["TopMetal1", 1195.48, 978.50],
  ["TopMetal1", 1119.88, 204.64], ["TopMetal1", 1119.88, 591.57], ["TopMetal1", 1119.88, 978.50],
  ["TopMetal1", 1044.28, 204.64], ["TopMetal1", 1044.28, 591.57], ["TopMetal1", 1044.28, 978.50],
  ["TopMetal1", 968.68, 204.64], ["TopMetal1", 968.68, 591.57], ["TopMetal1", 968.68, 978.50],
  ["TopMetal1", 893.08, 204.64], ["TopMetal1", 893.08, 591.57], ["TopMetal1", 893.08, 978.50],
  ["TopMetal1", 817.48, 204.64], ["TopMetal1", 817.48, 591.57], ["TopMetal1", 817.48, 978.50],
  ["TopMetal1", 741.88, 204.64], ["TopMetal1", 741.88, 591.57], ["TopMetal1", 741.88, 978.50],
  ["TopMetal1", 666.28, 204.64], ["TopMetal1", 666.28, 591.57], ["TopMetal1", 666.28, 978.50],
  ["TopMetal1", 590.68, 204.64], ["TopMetal1", 590.68, 591.57], ["TopMetal1", 590.68, 978.50],
  ["TopMetal1", 515.08, 204.64], ["TopMetal1", 515.08, 591.57], ["TopMetal1", 515.08, 978.50],
  ["TopMetal1", 439.48, 204.64], ["TopMetal1", 439.48, 591.57], ["TopMetal1", 439.48, 978.50],
  ["TopMetal1", 363.88, 204.71], ["TopMetal1", 363.88, 591.78], ["TopMetal1", 363.88, 978.84],
  ["TopMetal1", 288.28, 204.71], ["TopMetal1", 288.28, 591.78], ["TopMetal1", 288.28, 978.84],
  ["TopMetal1", 212.68, 204.71], ["TopMetal1", 212.68, 591.78], ["TopMetal1", 212.68, 978.84],
  ["TopMetal1", 137.08, 204.71], ["TopMetal1", 137.08, 591.78], ["TopMetal1", 137.08, 978.84],
  ["TopMetal1", 61.48, 204.71], ["TopMetal1", 61.48, 591.78], ["TopMetal1", 61.48, 978.84]
]
sources.VSS = [
  ["TopMetal1", 1686.88, 204.30], ["TopMetal1", 1686.88, 591.37], ["TopMetal1", 1686.88, 978.43],
  ["TopMetal1", 1611.28, 204.30], ["TopMetal1", 1611.28, 591.37], ["TopMetal1", 1611.28, 978.43],
  ["TopMetal1", 1535.68, 204.64], ["TopMetal1", 1535.68, 591.57], ["TopMetal1", 1535.68, 978.50],
  ["TopMetal1", 1460.08, 204.64], ["TopMetal1", 1460.08, 591.57], ["TopMetal1", 1460.08, 978.50],
  ["TopMetal1", 1384.48, 204.64], ["TopMetal1", 1384.48, 591.57], ["TopMetal1", 1384.48, 978.50],
  ["TopMetal1", 1308.88, 204.64], ["TopMetal1", 1308.88, 591.57], ["TopMetal1", 1308.88, 978.50],
  ["TopMetal1", 1233.28, 204.64], ["TopMetal1", 1233.28, 591.57], ["TopMetal1", 1233.28, 978.50],
  ["TopMetal1", 1157.68, 204.64], ["TopMetal1", 1157.68, 591.57], ["TopMetal1", 1157.68, 978.50],
  ["TopMetal1", 1082.08, 204.64], ["TopMetal1", 1082.08, 591.57], ["TopMetal1", 1082.08, 978.50],
  ["TopMetal1", 1006.48, 204.64], ["TopMetal1", 1006.48, 591.57], ["TopMetal1", 1006.48, 978.50],
  ["TopMetal1", 930.88, 204.64], ["TopMetal1", 930.88, 591.57], ["TopMetal1", 930.88, 978.50],
  ["TopMetal1", 855.28, 204.64], ["TopMetal1", 855.28, 591.57], ["TopMetal1", 855.28, 978.50],
  ["TopMetal1", 779.68, 204.64], ["TopMetal1", 779.68, 591.57], ["TopMetal1", 779.68, 978.50],
  ["TopMetal1", 704.08, 204.64], ["TopMetal1", 704.08, 591.57], ["TopMetal1", 704.08, 978.50],
  ["TopMetal1", 628.48, 204.64], ["TopMetal1", 628.48, 591.57], ["TopMetal1", 628.48, 978.50],
  ["TopMetal1", 552.88, 204.64], ["TopMetal1", 552.88, 591.57], ["TopMetal1", 552.88, 978.50],
  ["TopMetal1", 477.28, 204.64], ["TopMetal1", 477.28, 591.57], ["TopMetal1", 477.28, 978.50],
  ["TopMetal1", 401.68, 204.64], ["TopMetal1", 401.68, 591.57], ["TopMetal1", 401.68, 978.50],
  ["TopMetal1", 326.08, 204.30], ["TopMetal1", 326.08, 591.37], ["TopMetal1", 326.08, 978.43],
  ["TopMetal1", 250.48, 204.30], ["TopMetal1", 250.48, 591.37], ["TopMetal1", 250.48, 978.43],
  ["TopMetal1", 174.88, 204.30], ["TopMetal1", 174.88, 591.37], ["TopMetal1", 174.88, 978.43],
  ["TopMetal1", 99.28, 204.30], ["TopMetal1", 99.28, 591.37], ["TopMetal1", 99.28, 978.43],
  ["TopMetal1", 23.68, 204.30], ["TopMetal1", 23.68, 591.37], ["TopMetal1", 23.68, 978.43]
]
