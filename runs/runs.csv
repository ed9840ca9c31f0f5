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
p0,lsu STORE_ENTRIES=12 (netlist of run ci),trial route of the placement,27502,-17.263,-26099.312,-0.360,65645,,580731,47.8,p1.rst
p1,lsu STORE_ENTRIES=12 (netlist of run ci) with keep-outs and capture flops,trial route of the placement,27502,-19.232,-27428.509,-0.347,43103,,576950,47.8,p1.rst
p2,as p1 at PLACE_DENSITY=0.70,trial route of the placement,27502,-20.794,-26094.304,-0.445,58024,,575343,47.8,p1.rst
p3,as p1 with a west band of 386.4 um,trial route of the placement,27502,-22.160,-27569.394,-0.366,46690,,575323,47.8,p1.rst
c1,as p1 with layer adjustments and setup repair at placement,CI path and trial route of the placement,27502,-11.112,-19118.958,-0.303,30581,,580784,47.8,c1.rst
p4,as c1 with the western half of each channel open,trial route of the placement,27502,-10.970,-19346.765,-0.491,32036,,582357,47.8,p1.rst
p5,as p4 at PLACE_DENSITY=0.65,trial route of the placement,27502,-9.702,-13963.070,-0.315,37191,,582734,47.8,p1.rst
p6,as c1 with the cells that join two channels moved to the west band after global placement,trial route of the placement,27502,-16.82,-29822.75,,194864,,,47.8,p1.rst
n6,lsu STORE_ENTRIES=6 (restructured RTL),synthesis,20403,,,,,,,,synthesis.rst
n8,lsu STORE_ENTRIES=8 (restructured RTL),synthesis,21799,,,,,,,,synthesis.rst
n10,lsu STORE_ENTRIES=10 (restructured RTL),synthesis,23369,,,,,,,,synthesis.rst
n12,lsu STORE_ENTRIES=12 (restructured RTL),synthesis,25348,,,,,,,,synthesis.rst
q1,lsu STORE_ENTRIES=12 (netlist of run n12) on the outline of the estimate,CI path (floorplan check failed on utilization),25348,-4.10,-4764.82,,,,,49.2,q6.rst
q2,as q1 on the outline of the measured area with a west band of 340 um,trial route of the placement,25348,-5.50,-2285.23,,29683,,,47.0,q6.rst
q3,as q2 with a west band of 420 um,trial route of the placement,25348,-4.886,-4408.257,-0.755,10457,,601103,47.0,q6.rst
q4,as q3 with a partial blockage east of the tag rows,trial route of the placement,25348,-5.38,-8799.50,,9428,,,47.0,q6.rst
q5,as q3 with the SRAM input flops at the west band's edge,CI path and trial route of the placement,25348,-4.82,-5726.70,,16755,,,47.0,q6.rst
q6,as q3 (flow as committed),CI path and trial route of the placement,25348,-4.886,-4408.257,-0.755,10457,,601103,47.0,q6.rst
q6g,as q6,global route after the clock tree (stopped in its tenth pass; round 20),25348,,,,21217,,,47.0,q6.rst
m6,lsu STORE_ENTRIES=6 (RTL grouped by channel),synthesis,20495,,,,,,,,synthesis.rst
m8,lsu STORE_ENTRIES=8 (RTL grouped by channel),synthesis,21643,,,,,,,,synthesis.rst
m10,lsu STORE_ENTRIES=10 (RTL grouped by channel),synthesis,24090,,,,,,,,synthesis.rst
m12,lsu STORE_ENTRIES=12 (RTL grouped by channel),synthesis,25054,,,,,,,,synthesis.rst
q7,lsu STORE_ENTRIES=12 (netlist of run m12) with the flow as committed,CI path and trial route of the placement,25054,-6.582,-4410.673,-0.758,11202,,597270,47.3,q6.rst
q8,as q7 with the SRAM input flops at the west band's edge,trial route of the placement,25054,-5.26,-6798.27,,25246,,,47.3,q6.rst
s1,lsu STORE_ENTRIES=12 (netlist of run m12) with the scan chains stitched,CI path and both simulations,25054,-6.546,-4378.920,-0.713,,,597908,47.3,s1.rst
f2,lsu STORE_ENTRIES=12 (netlist of run m12) with channel fences in global placement,trial route of the placement,25054,-9.179,-9104.892,-0.758,72889,,592512,47.3,f2.rst
revb2,lsu STORE_ENTRIES=12 (netlist of run m12) at CORE_WIDTH=1700.64,floorplan,25054,,,,,,,54.0,revb.rst
g1,lsu STORE_ENTRIES=12 (placement of run q7) routed with TopMetal1 closing the layer range,trial route of the placement,25054,,,,2199,,597270,47.3,g1.rst
d0,lsu STORE_ENTRIES=12 (RTL of run m12) placed again,detailed placement with setup repair,25054,-6.582,-4410.673,-0.758,,,597270,,rtl_paths.rst
d1,as d0 with the held-store match in A and the channels zeroing held lanes,detailed placement with setup repair,26432,-6.516,-3802.397,-0.757,,,616546,,rtl_paths.rst
d2,as d1 with errors judged on used words in the channels,detailed placement with setup repair,26520,-4.685,-2150.189,-0.755,,,627430,,rtl_paths.rst
d3,as d2 with the channel results kept as nets,detailed placement with setup repair,26625,-3.913,-3761.947,-0.753,,,623268,,rtl_paths.rst
d4,as d3 with the error flags from a syndrome table,detailed placement with setup repair,25874,-5.100,-4288.789,-0.754,,,612893,,rtl_paths.rst
d5,as d4 with the channels joined in a chain (dropped),detailed placement with setup repair,26406,-4.770,-3746.971,-0.754,,,617500,,rtl_paths.rst
d6,as d4 with the late selects split per byte lane,detailed placement with setup repair,25932,-5.364,-6010.197,-0.755,,,608827,,rtl_paths.rst
d7,as d6 with the TCM error without the address term (read-side RTL as it stands),detailed placement with setup repair,25952,-4.727,-5182.741,-0.752,,,609473,,rtl_paths.rst
d7b,as d7 without the split selects,detailed placement with setup repair,25978,-6.501,-6250.623,-0.755,,,610134,,rtl_paths.rst
d8,as d7 with a copy of the injection mask in the pipeline (dropped),detailed placement with setup repair,26631,-5.344,-6047.602,-0.755,,,621207,,rtl_paths.rst
d9,as d7 with the error flags ORed from the flips,detailed placement with setup repair,26642,-5.186,-2732.884,-0.755,,,617582,,rtl_paths.rst
p7,lsu STORE_ENTRIES=12 (read-side RTL of run d7) with 3000 repair passes at placement,detailed placement with setup repair,25952,-2.126,-363.593,-0.717,,,625872,,rtl_paths.rst
p9,lsu STORE_ENTRIES=12 (RTL of commit 08a6e26) on the outline of the measured 562591 um2,CI path with the floorplan checks,25952,-1.791,-2449.810,-0.719,,,616370,47.0,rtl_paths.rst
b1c,as q7 with the SRAM clock branch (flow of run b1),clock tree with setup repair of the worst 10% and hold repair,25054,-3.296,-2112.002,-0.024,,,693774,59.8,b1.rst
b1g,as b1c,global route of 30 rounds (stopped in the incremental route after it),25054,,,,39351,,,59.8,b1.rst
b1,as b1c,detailed route of 4 rounds without antenna repair and then fill and the final report and GDS,25054,-10.24,-5825.55,,27241,34670,,59.8,b1.rst
g2,lsu STORE_ENTRIES=12 (netlist of run m12) with chains and the layer range of g1,detailed route (stopped in round 4),25054,-1.954,-1057.2,,15701,54918,,47.3,g2.rst
i3,lsu STORE_ENTRIES=12 (RTL of p7 with the request arbitration reworked; not taken),detailed placement with setup repair,25757,-2.59,-666,,,,,,rtl_paths.rst
main,lsu STORE_ENTRIES=12 (commit 36cf51e) by make signoff,GDS and full sign-off (SIGNOFF FAIL),25898,-9.599,,-0.283,7286,1413,728001,47.0,main.rst
k1,lsu STORE_ENTRIES=12 (RTL of 951441a) with the channels at 50% over their whole length,global route after the tree,25898,-2.890,-580.47,,3436,,605710,47.0,channels.rst
k2,as k1 with cells joining two channels moved to the bands after global placement (not taken),global route after the tree,25898,-2.870,-6059.77,,6717,,613336,47.0,channels.rst
k3,as k1 with the space east of the tags at 50%,global route after the tree,25898,-3.480,-2694.70,,2025,,606552,47.0,channels.rst
k4,as k1 with layer adjustments 0.2 on Metal2 and 0.15 on Metal3 (global route only),global route after the tree,25898,,,,1906,,,47.0,channels.rst
k5,as k3 with the layer adjustments of k4 (global route only),global route after the tree,25898,,,,1039,,,47.0,channels.rst
k6,as main with the layer adjustments of k4 (global route only),global route after the tree,25898,,,,5272,,,47.0,channels.rst
k7,as k5 at a placement density of 0.70,global route after the tree,25898,-1.890,-695.07,,2180,,605162,47.0,channels.rst
k8,as k5 with the channels and the space east of the tags at 60%,global route after the tree,25898,-2.740,-709.95,,2132,,605839,47.0,channels.rst
k9,as k7 at a placement density of 0.80,global route after the tree,25898,-1.720,-1434.84,,5446,,603286,47.0,channels.rst
k10,as k7 with the channels and the space east of the tags at 40%,global route after the tree,25898,-2.390,-3633.23,,1308,,606211,47.0,channels.rst
revb3,lsu STORE_ENTRIES=12 (frozen RTL of 951441a) at CORE_WIDTH=1716.96,detailed placement with setup repair (floorplan check passed),25898,-1.250,-819.71,,,,,54.0,revb.rst
be1p,as main (commit 36cf51e) with the chain start and pclk reset synchronizer fixes,detailed placement with setup repair (rerun from the pin placement of run main),25898,-1.81,-364.90,,,,,47.0,be1.rst
be1,as be1p,clock tree with the reset tree and clock leaf fixes (placement parasitics),25898,-2.52,-424.16,0.042,,,725912,60.6,be1.rst
main2,lsu STORE_ENTRIES=12 (frozen RTL of 951441a; flow of commit a268edb) by make signoff,GDS and full sign-off (SIGNOFF FAIL),25720,-8.277,,-0.149,1628,493,729802,47.0,main2.rst
t2,lsu STORE_ENTRIES=12 (frozen RTL of 951441a; synthesis and floorplan of run main2) with a second setup repair after legalization,detailed placement with setup repair,25898,-1.88,-388.98,,,,,47.0,timing_driven.rst
t1,as t2 with timing-driven global placement and one setup repair,global route after the tree,25898,-0.113,-0.18,,242,,637176,47.0,timing_driven.rst
t3,as t1 with a second setup repair after legalization,global route after the tree,25898,0.017,0.00,,271,,637217,47.0,timing_driven.rst
t3r,as t3 with repair and antenna diodes after the global route,global route after the tree (stopped in the reroute after the diodes),25898,,,,,,,47.0,timing_driven.rst
t4,as t3 with the spare stack height 3:1 to the tag channel and channel 2,global route after the tree,25898,-0.065,-0.36,,198,,640207,47.0,timing_driven.rst
t5,as t3 with the whole spare stack height to the tag channel,global route after the tree,25898,-0.46,-5.90,,363,,,47.0,timing_driven.rst
rb4,as t3 at CORE_WIDTH=1716.96 (revision B),detailed placement with setup repair,25898,0.010,0.00,,,,637386,54.0,timing_driven.rst
x6,as t4 with the tag channel held to 70%,global route after the tree,25898,-0.06,-0.22,,706,,,47.0,timing_driven.rst
x7,as t4 with the checker's registers fenced into the west band,global placement (diverged),25898,,,,,,,47.0,timing_driven.rst
x8,as t4 with no global-route reserve on Metal4 and Metal5,global route after the tree,25898,,,,79,,,47.0,timing_driven.rst
x9,as t4 with each tag pin flop's private fan-in moved to the flop,global route after the tree,25898,-0.04,-0.10,,655,,,47.0,timing_driven.rst
x10,as t4 with thirty global-route rounds,global route after the tree,25898,,,,25,,,47.0,timing_driven.rst
x11,as t4 with sixty global-route rounds (three threads),global route after the tree,25898,,,,17,,,47.0,timing_driven.rst
x12,as main3 with a hundred global-route rounds (eight threads),global route after the tree,25898,,,,10,,,47.0,timing_driven.rst
x13,as main3 with the Metal4 reserve kept only off the SRAMs by region adjustments,global route after the tree,25898,,,,3881,,,47.0,timing_driven.rst
revb4,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit 41b66e1) at CORE_WIDTH=1716.96,global route after the tree (stopped in the hold repair after it),25898,-0.01,-0.03,,2227,,,54.0,revb.rst
main3,lsu STORE_ENTRIES=12 (frozen RTL of 951441a; flow of commit 41b66e1) by the steps of make signoff (resumed from the tree),GDS and full sign-off (SIGNOFF OPEN),25720,-4.417,,-0.063,17,39,773470,47.0,main3.rst
y0,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit 29b288b) rebuilt from synthesis at eight threads,global route after the tree (stopped in the repair after it),25898,-0.07,-0.36,,18,,,47.0,timing_driven.rst
y1,as y0 without antenna diodes on SRAM inputs tied within 50 um (flow of commit e185c2e),global route after the tree (stopped in the repair after it),25898,-0.07,-0.36,,15,,,47.0,timing_driven.rst
y1t4,as y1 with the global route at four threads,global route after the tree (stopped in the repair after it),25898,-0.07,-0.36,,15,,,47.0,timing_driven.rst
y2,as y1 with the whole spare stack height to the tag channel,global route after the tree (stopped in the repair after it),25898,-0.46,-5.90,,80,,,47.0,timing_driven.rst
e1,as y1 with no SRAM diodes (global route of the flow in a session of its own),global route after the tree,25898,,,,11,,,47.0,timing_driven.rst
e3,as y1 with the supply via stacks inside the channels taken out (global route of the flow in a session of its own),global route after the tree,25898,,,,0,,,47.0,timing_driven.rst
z1,as main6 with the timing-driven placer's buffers not kept (GPL_KEEP_OVERFLOW = 0),placement (stopped after it),25898,-1.67,-254.61,,,,,47.0,timing_driven.rst
z2,as main6 with soft blockages 40 um on each side of both ends of the tag channel,global route after the tree (stopped in the repair after it),25898,0.01,0.00,,0,,,47.0,timing_driven.rst
revb7,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit 895916e) at CORE_WIDTH=1716.96,global route after the tree (stopped in the repair after it),25898,-0.01,-0.01,,1336,,,54.0,revb.rst
rc1,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit fb25b5a) at CORE_WIDTH=1716.96,first global route after the tree (no repair after it),25898,-0.01,-0.01,,1336,,,54.0,revb.rst
rc2,as rc1 at the revision A width,first global route after the tree (no repair after it),25898,0.01,0.00,,0,,,47.0,revb.rst
rc3,as rc1 with the east band held to 30% and the space east of the tags open,global route after the tree (stopped after 10 rounds at 9345),25898,0.02,0.00,,,,,54.0,revb.rst
rc4,as rc1 with the space east of the tags open,detailed placement (stopped in the second setup repair at -0.79),25898,,,,,,,54.0,revb.rst
rc5,as rc1 with the channels held to 60%,first global route after the tree (no repair after it),25898,0.00,0.00,,1314,,,54.0,revb.rst
rc6,as rc5 with the east band held to 50%,detailed placement (stopped in the first setup repair at -5.47),25898,,,,,,,54.0,revb.rst
rc7,as rc1 with the channels held to 70%,first global route after the tree (no repair after it),25898,-0.52,-49.08,,1944,,,54.0,revb.rst
main5,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit c6e07ff) by make signoff,global route after the tree (stopped in the repair after it),25898,0.01,0.00,,42,,,47.0,timing_driven.rst
main6,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit 94123bb) by make signoff,global route after the tree (stopped in the repair after it),25898,0.01,0.00,,39,,,47.0,timing_driven.rst
main7,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit 895916e) by make signoff,detailed route (cut off in its first round),25898,0.01,0.00,,0,,,47.0,timing_driven.rst
main8,lsu STORE_ENTRIES=12 (frozen RTL; flow of commit fb25b5a) by make signoff,GDS and full sign-off (SIGNOFF FAIL: ir),25720,-5.903,,-0.008,0,0,764106,47.0,main8.rst
main9,as main8 with a supply via stack kept on every fourth strap in the channels (flow of commit 268202c; resumed from main8's tapcell database),first global route after the tree (no repair after it),25898,-0.01,,,0,,,47.0,timing_driven.rst
ct0,as main9 (placement of main9; builder defaults),clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ct1,as ct0 with -balance_levels,clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ct2,as ct1 with clusters at most 60 um across,clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ct3,as ct0 with leaf clusters in two levels,clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ct4,as ct3 with -obstruction_aware,clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ct5,as ct3 with three levels,clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ct6,as ct3 with an unbalance ratio of 0.6,clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ct7,as ct3 with clock gates clustered 8 to a buffer within 100 um,clock tree only (no repair),25898,,,,,,,47.0,clock_tree.rst
ck1,placement of main9 (flow of commit 1d262b1: tree settings of ct7; restitch; hold at load pins),clock tree stage,25898,-1.56,-38.94,0.050,,,,47.0,clock_tree.rst
ck2,as ck1 with the SRAM branch held to a lead of 1.07 ns (flow of commit 50e06f2),clock tree stage,25898,-1.56,-38.94,0.050,,,,47.0,clock_tree.rst
rd0a,floorplan of revision A from the scripts of commit af50130 (sha1 a775e2c0 of 2_floorplan.odb),floorplan,,,,,,,,47.0,revb.rst
rd0b,as rd0a from the scripts of run rd1,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd0c,as rd0a from the scripts of commit 3ad9404,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd0d,as rd0a from the scripts of run rd4,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd0e,as rd0a from the scripts of commit e5dd6a6,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd0f,as rd0a from the scripts of run rd5,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd0g,as rd0a from the scripts of commit 340b345,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd1,lsu STORE_ENTRIES=12 (frozen RTL) at CORE_WIDTH=1716.96 with west band 384 um and column gap 8 um and east band 132 um (six threads),first global route after the tree (no repair after it),25898,0.01,0.00,,1005,,,54.0,revb.rst
rd2,as rd1 with column gap 40 um and west band 360 um and east band 124 um,first global route after the tree (no repair after it),25898,-0.01,-0.01,,820,,,54.0,revb.rst
rd3,as rd1 with channels 1 and 3 at 71 um and channel 2 at 86.53 um and soft blockages at the mouths of channel 2 (commit 3ad9404),first global route after the tree (no repair after it),25898,0.02,0.00,,816,,,54.0,revb.rst
rd4,as rd3 with a 40 um column gap in the rows south of channel 2,global route after the tree (stopped after 20 rounds at 1718),25898,-0.10,-0.65,,,,,54.0,revb.rst
rd5,tag rows at the north edge with column gap 40 um and east band 100 um,clock tree (stopped by DPL-0036),25898,-1.68,-91.47,,,,,54.0,revb.rst
rd6,as rd1 with channel 2 at 94.84 um held to 50% and channels 1 and 3 at 69 and 63 um (commit 340b345),first global route after the tree (no repair after it),25898,0.01,0.00,,384,,,54.0,revb.rst
rd0h,as rd0a from the scripts of run rd7,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd7,as rd6 with the tag rows 48 um east of the field's west edge (commit 2536388),first global route after the tree (no repair after it),25898,0.01,0.00,,340,,,54.0,revb.rst
rd8,as rd7 with channels 1 and 3 at 63 and 59 um and the tag channel at 72.22 um and channel 2 at 100.84 um,global route after the tree (stopped after 30 rounds at 502),25898,-0.20,-2.03,,,,,54.0,revb.rst
rd0i,as rd0a from the scripts of commit 3bb0218 (a revision B value changed while it ran),floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
rd9,as rd7 with channel 2 held to 40%,first global route after the tree (no repair after it),25898,0.02,0.00,,180,,,54.0,revb.rst
rd0j,as rd0a from the scripts of commit 2cd694c,floorplan (2_floorplan.odb identical to rd0a),,,,,,,,47.0,revb.rst
main10,as main9 with the tree of ck2 and the flow of commits 1d262b1 to 63eb7b8 from the global route on,detailed route (stopped in its fourth of sixteen rounds),25898,-0.42,,-0.139,0,69961,,47.0,main10.rst
e8,route of main8 with one antenna round after it (flow of commit 1d262b1),antenna repair and detailed route after the route,25720,,,,,6,,47.0,main10.rst
dx9,global route of main9 (no repair after it),first round of the detailed route only (stopped at 30%),25898,,,,0,7139,,47.0,main10.rst
dxa,global route of main10 without the repairs ahead of the detailed route,first round of the detailed route only (stopped at 30%),25898,,,,0,8538,,47.0,main10.rst
dxc,global route of main10 with the slew and capacitance repair and incremental route ahead of the detailed route,first round of the detailed route only (stopped at 30%),25898,,,,0,12344,,47.0,main10.rst
rd10,placement of rd9 with the tree and global route of commit 931b934,detailed route (stopped after its second of sixteen rounds),25898,-1.45,-215.0,-0.02,147,88805,,54.0,revb.rst
rd11,tree of rd10 with the global route's Metal2 adjustment at 0.65,first global route after the tree (stopped before its repair),25898,,,,13261,,,54.0,revb.rst
main11,as main10 with the committed detailed route and repair round (commit 931b934),repair round on the route (its antenna step stopped on DRT-0352),25898,-1.28,,,0,251,,47.0,main11.rst
main11d,route of main11 before its repair round,sign-off (fill and GDS of that route),25898,-2.53,,,0,158,,47.0,main11.rst
main12,route of main11 with the slew and capacitance repair and buffering allowed in the repair round (commit 8d582c4),repair round on the route (stopped before its detailed route),25898,-1.28,,,0,,,47.0,main11.rst
main13,frozen netlist; wire capacitance of flow/layer_rc.tcl from placement on; tree buffers 4/16,first global route after the tree (stopped in its repair),25898,-0.75,-35.1,,365,,,47.0,main17.rst
main14,as main13 with a site of padding each side in global and detailed placement,tree stage (legalization failed),25898,-3.48,-435.6,,,,,47.0,main17.rst
main15,as main13 with the placer's repairs not kept,placement (stopped in its setup repair),25898,-3.02,-1611.6,,,,,47.0,main17.rst
main16,placement of main10; tree buffers 4/8/16 and flow/layer_rc.tcl from the tree on,global route (stopped in its setup repair),25898,-2.49,,,0,,,47.0,main17.rst
main17,as main16 placed again with slew and capacitance repairs at half the kit's limits,global route (stopped in its setup repair),25898,-1.76,-815.0,,0,,,47.0,main17.rst
main18,as main17 with a repeater every 800 um and resistance-aware layer assignment,first global route after the tree,25898,,,,1684,,,47.0,main17.rst
main19,as main18 without resistance-aware layer assignment,first global route after the tree,25898,,,,1684,,,47.0,main17.rst
rd12,revision B with flow/layer_rc.tcl from placement on and tree buffers 4/16,first global route after the tree (stopped in its repair),25898,,,,1529,,,54.0,revb.rst
rd14,placement of rd10 with tree buffers 4/8/16 and flow/layer_rc.tcl from the tree on,global route (stopped in its setup repair),25898,-2.35,-1083.6,,57,,,54.0,revb.rst
rd15,revision B placed again with repairs at half the kit's limits,global route (stopped in its hold repair),25898,-3.56,,,48,,,54.0,revb.rst
main20,placement and tree of main17 with the global route's repair given 600 iterations (commit e5d9c91),final report (detailed route 12 markers; 41 after the repair round and its antenna step),25898,-1.18,-160.0,,0,41,,47.0,main17.rst
main20d,route of main20 before its repair round,sign-off (fill and GDS of that route),25898,-3.17,,-0.205,0,12,,47.0,main17.rst
tr1,placement of main17 with a trunk of region roots before the tree,tree (not kept),25898,,,,,,,47.0,main21.rst
tr2,placement of main17 with clock nets estimated at 1.23 times the platform's clock value,tree,25898,,,,,,,47.0,main21.rst
main21,placement of main17 with the flow of commit d0a5d2e,sign-off (repair round on the route; fill and GDS),25898,-1.33,-223.7,-0.022,0,7,,47.0,main21.rst
rd18,placement of rd15 with clock nets at 1.23 (commit d0a5d2e),global route (stopped in its repair),25898,,,,49,,,54.0,revb.rst
rd19,tree of rd18 with the balance on the global route (commit a1d7dd2),global route (stopped after its first route),25898,,,,66,,,54.0,revb.rst
main22,tree of main21 with the balance on the global route (commit a1d7dd2; -2.35 ns on the global route),sign-off (not recorded: floorplan check fails on capture),25898,-1.48,-248.9,-0.0003,0,1,,47.0,main21.rst
main23,route of main22 saved before its repair round; repair round of commit 1c098b3 alone (make flow-eco),repair round (failed: DRT-1010 in its first detailed route),25898,-1.131,-66.1,,,,,47.0,main24.rst
rd20,tree of rd18 with the balance's window (working tree before commit 6dcab0b),global route (stopped after the balance's first pass),25898,,,,,,,54.0,revb.rst
rd21,tree of rd18 with the balance of commit 6dcab0b,global route (stopped after the balance's second pass),25898,,,,,,,54.0,revb.rst
rd22,tree of rd18 with the flow of commit f51c47c (-4.83 ns on the global route),detailed route (stopped after its second round: 42050 violations),25898,,,,67,,,54.0,revb.rst
main24,tree of main21 with the flow of commit 1c098b3 (-2.75 ns on the global route),detailed route (261 violations after its fourteenth round when recorded),25898,,,,0,,,47.0,main24.rst
dt1,final route of main22 loaded afresh; one net's wire destroyed; detailed route of two rounds (seven threads),detailed route (test; 57 then 12 violations; 3 min),25898,,,,,12,,47.0,main24.rst
eft1,final route of main22 loaded afresh; repair round of commit 3628cd7 with the flow's extraction read back (three threads),repair round (test; 2618 then 0 violations after thirteen rounds; 8 antenna nets; antenna step not ended when recorded),25898,-1.17,,-0.03,,0,,47.0,main24.rst
main25,detailed route of main22 before its repair round; repair round of commit c794063 in the fill step (eight threads),sign-off (not recorded),25898,-1.963,-133,-0.106,,3,,47.0,main25.rst
main26,tree of main21; global-route stage with Metal2 adjusted by 0.65 (three threads),global route (stopped in the balance: 26 registers beyond 0.5 ns of the mean after its second pass),25898,,,,,,,47.0,main25.rst
main27,tree of main21; global-route stage with Metal2 and Metal3 adjusted by 0.65 and 0.5 (three threads),global route (stopped after 31 rounds against overflow),25898,,,,,,,47.0,main25.rst
rd23,tree of rd18; global-route stage with Metal2 and Metal3 adjusted by 0.65 and 0.5 (four threads),global route (stopped in the balance),25898,,,,,,,54.0,main25.rst
main29,flow of commit fcddaae from synthesis (three threads to the global route; eight from the detailed route; fill step taken up again from the saved detailed route),sign-off (recorded: antenna 1 net; clk port skew 0.599 ns; 1 slew and 1 capacitance pin),,-0.886,-69.8,0.012,0,0,,47.0,main30.rst
rd24,flow of commit fcddaae from synthesis at revision B's core width (three threads),global route (stopped in the setup repair at -4.44 ns; 74 overflows at its first route),,,,,74,,,54.0,main25.rst
main29a,route of main29 after its first repair round; fill and GDS without the second round (three threads),sign-off (not recorded: drc 2 Metal2 spacing markers and 1 slew pin),,-0.797,-64.8,-0.048,,7,,47.0,main30.rst
rd25,placement of rd24; tree and global-route stages of commit bfc8720 (seven threads),global route (stopped: 370 overflows after a balance to a register mean of 5.51 ns),,-1.76,-403.6,,370,,,54.0,main30.rst
main30,placement of main29; tree and global-route stages of commit bfc8720 (seven threads),global route (not routed: -3.05 ns after the stage; hold -1.085 ns left; 17 overflows at its first route),,-3.05,,-1.085,17,,,47.0,main30.rst
main31,flow of commit 7d810be from synthesis (seven threads),global route stage (stopped after the balance: register mean 5.062 ns with 273 beyond 0.5 ns of it),,-1.244,-320.8,,,,,47.0,main30.rst
main32,flow of commit e5ea674 from synthesis on the frozen RTL of commit c1b64a6 (seven threads to the global route),global route stage (-7.309 ns after its final repair; 87 overflows at its first route),,-7.309,,,87,,,47.0,main32.rst
rd26,flow of commit 389b2a2 from synthesis at revision B's core width on the frozen RTL (seven threads),global route (stopped in the setup repair; 118 overflows at its first route),,-1.170,-432.1,,118,,,54.0,main32.rst
main32a,detailed route of main32 (eleven threads) to the final database without the fill step's repair rounds,sign-off (not recorded: SIGNOFF FAIL on routing 1100 markers; DRC 93; LVS 41 shorts; antenna 236 nets; clk port skew 0.574 ns),,-3.772,-404.3,-0.123,,1114,,47.0,main32.rst
a33,flow of commit f205437 from synthesis with the channels and the space east of the tags at 60% (seven threads; not kept),placement (own global route with the router's own adjustments: -8.02 ns; run main32's placement -6.77 ns),,-0.01,-0.01,,,,,47.0,main33.rst
f1,placement of main32; own session: global route (30 rounds) then repair_design and repair_timing -setup on its parasitics (seven threads),placement (global route: -6.77 ns; -2.94 ns after repair_design; -1.43 ns after repair_timing),,-1.43,,,0,,,47.0,main33.rst
main33,flow of commit ed16070 from synthesis on the frozen RTL (eight threads to the global route; synthesis and floorplan files of main32),global route stage (-8.066 ns after its final repair; 29 overflows at its first route; -1.467 ns on the placement's own global route after its repair),,-8.066,,,29,,,47.0,main33.rst
rd27,flow of commit ed16070 from synthesis at revision B's core width on the frozen RTL (seven threads; floorplan files of rd26),global route stage (stopped in its final repair with RSZ-0074 after -12.960 ns at its last incremental route; 50 overflows at its first route),,-12.960,,,50,,,54.0,main33.rst
main33a,detailed route of main33 (eleven threads) to the final database without the fill step's repair rounds,sign-off (not recorded; checks up to LVS read: setup -4.623 ns; hold -1.148 ns slow; clk port skew 1.071 ns; routing 1120 markers; LVS 29 shorts; antenna 234 nets),,-4.623,-570.3,-1.148,,1126,,47.0,main33.rst
main34,flow of commit 0c58159 from synthesis on the frozen RTL of commit 44d8d72 (synthesized from commit 078fdf0; eight threads),global route stage (-9.510 ns at its end; -10.500 ns after its final repair; 70 overflows at its first route; placement -0.23 ns on the estimate and -1.130 ns on its own global route); not routed,,-9.510,,,70,,,47.0,main34.rst
rd28,flow of commit 5a80f9d from synthesis at revision B's core width on the frozen RTL of commit 44d8d72 (seven threads),global route stage (-10.947 ns at its end; -23.761 ns after its last incremental route; both final repairs stopped with RSZ-0074; 716 overflows at its first route; placement -0.28 ns on the estimate and -1.462 ns on its own global route); not routed,,-10.947,,,716,,,54.0,main34.rst
x34,global-route stage of main34 from its tree with unchanged cells held at every legalization (four threads),global route stage (-7.078 ns at its end; -2.423 ns after its final repair; -5.637 ns after its last incremental route),,-7.078,,,77,,,47.0,main34.rst
x35,as x34 without the final slew and capacitance repair (four threads),global route stage (-3.255 ns at its end; -5.637 ns before its last setup repair),,-3.255,,,77,,,47.0,main34.rst
x36,as x35 and without the flow's own repair in the stage (four threads),global route stage (-2.630 ns at its end; -3.698 ns before its one setup repair),,-2.630,,,77,,,47.0,main34.rst
main35,tree of main34; global-route stage of the flow of commit f203324 (setup in two rounds and hold after the stage's last route; eight threads); detailed route (nine rounds; 283 violations); fill step with both repair rounds (eight threads),sign-off (not recorded: SIGNOFF FAIL on routing 78 markers and 2 open nets; LVS 1 short and 2 opens; parasitics; clock-pin slew 197.54 ps typical; -2.613 ns at the end of the global-route stage),25540,-1.910,-368.9,0.0405,77,0,774616,47.0,main35.rst
main35a,detailed route of main35 to the final database without the fill step's repair rounds (four threads),sign-off (not recorded: SIGNOFF FAIL on routing 280 markers; DRC 6; LVS 7 shorts; antenna 191 nets; clk port skew met at 0.399 ns),25540,-1.524,-177.1,-0.184,,6,766914,47.0,main35.rst
rd29,tree of rd28; global-route stage of the flow of commit f203324 (seven threads),global route stage (stopped: DPL-0036 in the legalization after the hold repair; -4.638 ns after its setup rounds; 496 overflows at its first route),,-4.638,,,496,,,54.0,main35.rst
rd30,tree of rd28; as rd29 with a cell moved more than 20 um sent back and the held cells near it freed (own hook; four threads),global route stage (stopped in the clock balance: 4664 registers beyond 0.5 ns of the mean),,,,,,,,54.0,main35.rst
main35b,route of main35 after the fill step's first repair round (5_3_eco1.odb) to the final database (four threads),sign-off (not recorded: SIGNOFF FAIL on routing 84 markers and 2 open nets; LVS 1 short and 2 opens; parasitics; antenna 1 net; clock-pin slew 197.76 ps typical),25540,-1.714,-89.37,0.000167,,0,773709,47.0,main35.rst
rd31,tree of rd28; global-route stage of the flow of commit 7e82e24 (seven threads); detailed route (seven threads),detailed route (not ended when recorded: 50943 violations after its third round; -7.437 ns and -0.625 ns of hold at the end of the global-route stage; 496 overflows at its first route),,-7.437,,-0.625,496,,,54.0,main35.rst
main36,lsu (frozen RTL of commit 44d8d72),fill step (make signoff from a clean checkout of the flow of commit fa437d8; eight threads to the end of the global-route stage and fourteen after; stopped in the first repair round: detailed route ended at 230 violations; -1.79 ns setup and -0.45 ns hold on its extraction; global-route stage ended at -2.989 ns and +0.017 ns hold; 46 overflows at its first global route),,-2.989,,0.017,46,230,,47.0,main36.rst
main37,lsu (frozen RTL of commit 44d8d72),fill step (make signoff from a clean checkout of commit b7cafd5; eight threads to the end of the global-route stage and fourteen after; stopped in the last round's pad take-back with GRT-0703: detailed route ended at 182 violations; -1.92 ns setup and -0.46 ns hold on its extraction; -3.14 ns and -0.48 ns after the full round; global-route stage ended at -3.024 ns and +0.012 ns hold; 46 overflows at its first global route),,-3.024,,0.012,46,182,,47.0,main37.rst
