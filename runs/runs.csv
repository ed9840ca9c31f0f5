run,netlist,stage,logic_cells,wns_ns,tns_ns,hold_ns,overflow,drc,placed_area_um2,utilization_pct,record
ph1,stand-in with the block's ports and SRAMs,global route (failed),8743,,,,112,,,,ph1.rst
syn6,lsu STORE_ENTRIES=6,synthesis,20429,,,,,,,,synthesis.rst
syn8,lsu STORE_ENTRIES=8,synthesis,22051,,,,,,,,synthesis.rst
syn12,lsu STORE_ENTRIES=12,synthesis,27212,,,,,,,,synthesis.rst
r1,lsu STORE_ENTRIES=12,global route (stopped; trial route of the placement),27212,-16.329,-26494.664,-0.529,68187,,577181,47.4,r1.rst
h1p,lsu STORE_ENTRIES=12 hierarchical with placement regions,global placement (failed GPL-0301),,,,,,,,49.3,r1.rst
r6,lsu STORE_ENTRIES=6,trial route of the placement,20429,-15.399,-14959.665,-0.474,11769,,444138,37.4,r1.rst
ci,lsu STORE_ENTRIES=12 (later RTL),detailed placement and checks (CI path),27502,-17.263,-26099.312,-0.360,,,580731,47.8,
revb,lsu STORE_ENTRIES=12 (netlist of run ci) at CORE_WIDTH=1664,floorplan,27502,,,,,,,54.7,revb.rst
