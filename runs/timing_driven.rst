Runs t1 to t5: timing-driven placement and channel widths
=========================================================

Run main2 placed at -2.08 ns (TNS -626 ns). We read its worst paths again
on ``3_place.odb`` (slow corner, func, placement parasitics). The D-stage
path from ``u_tag_array.expected`` into ``rsp_data`` lost 3.7 ns on three
single-drive cells, each driving a long wire::

   1 0.103  1.379  1.167  3.891 ^ _53539_/Y (sg13g2_nor4_2)
   1 0.087  1.146  0.918  5.936 ^ _29858_/Y (sg13g2_a22oi_1)
   1 0.078  1.457  1.653  7.590 v _38126_/Y (sg13g2_nand4_1)

The request path into ``u_data_array.write_set`` and the checker's
write-back had the same pattern. The placer was not timing driven, so it
spread these cones over the band without regard to the drive, and the
setup repair that followed stalled at -1.43 ns (``RSZ-0062`` after 2,800
passes). Legalizing its 648 new buffers then cost another 0.65 ns.

Runs t1 to t5 start from the synthesis and floorplan of run main2 and were
placed with four threads each. Run t1 sets ``GPL_TIMING_DRIVEN = 1``. The
placer then runs ``repair_design`` twice while it spreads the cells
(``GPL-1013 Total timing-driven delta area: 67487.76 (+12.63%)``), and the
setup repair after it found two failing endpoints. Run t2 kept the old
placement and repaired a second time after legalization. Run t3 did both.
The scan chains are stitched after global placement, so the placer works
on the functional netlist. The floorplan check, chains included, passes
on runs t3 and t4.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - repair
     - placed WNS / TNS (ns)
     - overflow after the tree
     - in the channels
   * - main2
     - wirelength
     - once
     - -2.08 / -626
     - 1,628
     - 300
   * - t2
     - wirelength
     - twice
     - -1.88 / -389
     -
     -
   * - t1
     - timing driven
     - once
     - -0.11 / -0.18
     - 242
     - 60
   * - t3
     - timing driven
     - twice
     - +0.02 / 0
     - 271
     - 63
   * - t4
     - as t3, tag channel 66.3 um, channels 1 and 3 at 75 um
     - twice
     - -0.07 / -0.36
     - 198
     - 33
   * - t5
     - as t3, tag channel 70.1 um, channels 1 to 3 at 75 um
     - twice
     - -0.46 / -5.9
     - 363
     - 29

Channel overflow is counted from ``congestion.rpt`` of the global route,
by the middle of each overflowing cell. The placement target of
-0.375 ns is met by runs t1, t3 and t4, and the flow now takes the settings
of run t3. Revision B on the same settings (run rb4, core 1716.96 um)
placed at +0.01 ns.

In run t1 the channels overflowed only at two places: 29 horizontal and
23 vertical in the tag channel, and 8 in the east end of channel 2.
Channels 1 and 3 had none. The spare 15.07 um of the stack had gone to the
four channels in equal parts, so run t4 gives three parts to the tag channel
and one to channel 2. Its tag channel still overflows 31 times, every one of
them between x = 1,050 and 1,214 um, the east end of the tag rows where
the channel opens into the space east of the tags. Of the 298 nets in those
cells, 63 run from logic in that space to the tag channel (the tag
write-data encoder and injection mask into ``u_tag_array.din_q``) and 34
from the tag channel to the east band (tag fields for the background
checker). Giving the whole spare height to the tag channel (run t5) left 29
there, so the width is not what limits it. The flow keeps the shares of run
t4.

After the tree, with ``scan_en`` held at 0 as sign-off holds it in func,
run t4 has -0.39 ns of setup and -0.024 ns of hold on placement parasitics.
On the global route estimate the D stage reads -2.68 ns, and 0.98 ns of
that is clock skew between two west-band registers (``stop_address`` at
3.99 ns, ``rsp_check`` at 3.02 ns). The flow therefore repairs after the
global route now. Run t3r tried that on the routed estimate of run t3: the
repair took 943 s and ended at -0.88 ns (scan enable paths included) with
-0.40 ns of hold left, and the reroute after the antenna diodes of that
stage had not ended after 30 minutes, so it was stopped and the diodes of
that stage are left out.

The detailed route of run t3 (six threads) went from 39,025 violations
after round 0 to 22,307, 20,805, 3,116, 1,490, 1,110, 904 and 815 after
round 7, against 44,965, 25,055, 23,439 and 5,033 after round 3 in run k5.
The flow takes sixteen rounds.

Not run on these placements: sign-off, the detailed route of run t4, and a
second placement of any setting, so the differences of less than about
0.5 ns between runs t1, t3 and t4 are within the noise seen before.

What is left in the tag channel, runs x6 to x13
-----------------------------------------------

Every run below starts from the clock-tree database of run t4 (x6, x7 and
x9 from its floorplan) and reads the first global route after the tree,
before any repair. Unless noted, the route ran ten rounds against
congestion, as the flow did then.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - in the channels
   * - t4
     - none
     - 198
     - 33
   * - x6
     - tag channel held to 70% instead of 50%
     - 700
     - 47
   * - x7
     - the checker's registers fenced into the west band
     - placement diverged (``GPL-0305``)
     -
   * - x9
     - the gates of each tag pin flop's private fan-in moved to that flop
     - 655
     - 88
   * - x8
     - no global-route reserve on Metal4 and Metal5
     - 79
     - 13
   * - x13
     - no Metal4 reserve over the SRAMs only, by region adjustments
     - 3,881, the Metal4 capacity read 85 million
     -
   * - x10
     - thirty rounds
     - 25
     - 2
   * - x11
     - sixty rounds, three threads
     - 17
     - 0
   * - x12
     - a hundred rounds, eight threads
     - 10
     - 7

Moving logic by hand made it worse each time (x6, x9), as the moves of run
k2 had, and the region adjustments of run x13 did not do what we expected
of them, so both are dropped. The rounds against congestion are what
helps, and the flow now takes sixty. The result moves with the thread
count, though, and from round to round: at eight threads, as
``make signoff`` runs, the sixtieth round of run x12 had none in the
channels, but the final route of run main3 has one and the final route
after a hundred rounds has seven, all in one column at x = 1,150 um in the
east end of the tag channel. The reports written during the rounds differ
from the final one, which comes after the layers are assigned, so only the
final report is counted here. That
column of the tag channel is full to within a track or so, and the target
of no channel overflow is met at three threads (run x11) but not at eight
(run main3).

Diodes at tied SRAM inputs and supply stacks in the channels, runs y0 to e3
---------------------------------------------------------------------------

Run y0 rebuilt the flow of commit 29b288b from synthesis at eight threads.
It placed as run t4 did (-0.07 ns, TNS -0.36 ns). Its first global route
after the tree, sixty rounds, lists 18 overflows in ``congestion.rpt``: one
horizontal in the tag channel (cell x 511 to 518 um, y 770.4 to 777.6 um,
capacity 25, usage 26) and 17 vertical ones of capacity 0 over the edges of
the tag rows. The route's own table (``GRT-0096``) counts 17, all on
Metal4: the horizontal entry of the report is one of the two-dimensional
route, which the layer assignment then fitted. Counts below are those of
the report, as in the earlier runs.

Diodes. The antenna diode script had put a diode at every SRAM input, 3,738
diodes in all. Of the 3,172 SRAM inputs, 2,316 are tied (BIST ports and
fixed byte masks), each by its own tie cell, at a median of 21 um from the
pin (99% within 65 um, the farthest 334 um). A tie cell's output diffusion
guards such a net, and its diode only took a place in the cell row along
the pin edge of the channel. From commit e185c2e an input tied within
50 um gets no diode; 1,462 diodes remain. The script's first comment said
that the SRAM views carry no antenna values; they do (gate area on the
inputs, diffusion area on the outputs), and the comment is corrected.

Supply stacks. At ten rounds, 17 of the 28 horizontal overflows in the
channels of run y1's route lay in a column under a TopMetal1 strap, where
those columns are about a quarter of all, and the one left after sixty
rounds lay under a VSS strap in runs y0 and y1 alike. Each Metal1 rail
meets every strap of its net in a via stack to TopMetal1, whose Metal5
landing (1.46 x 0.62 um) takes three Metal5 tracks and whose Metal3 landing
one Metal3 track. A cell row of the channel under a strap then offers 25
horizontal tracks (after the 15% reserve) where the others offer 28.
From commit c6e07ff the 1,052 stacks inside the four channels are taken
out after the grid is built (``flow/pdn_channels.tcl``); the channel rails
are fed at both ends of each channel, in the bands and in the space east
of the tag rows.

Runs e1 and e3 repeat the global route of the flow on the clock-tree
database of run y1 in a session of their own, e1 with no SRAM diodes at
all and e3 with the supply vias inside the channels taken out (and the
diodes of run y1). Run e3 took out every supply via and small Metal5 patch
inside the channels, 6,364 shapes; the committed script takes out only the
core grid's stacks and their patches, 6,312 shapes, so that the SRAM
grids keep their vias in the halos. Runs main5 to main7 (below) are the
flow with the script.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS / TNS (ns)
     - overflow after the tree
     - in the channels
   * - y0
     - none (flow of commit 29b288b)
     - -0.07 / -0.36
     - 18
     - 1
   * - y1
     - no diode on an input tied within 50 um
     - -0.07 / -0.36
     - 15
     - 1
   * - y1t4
     - as y1, global route at four threads
     - -0.07 / -0.36
     - 15
     - 1
   * - y2
     - as y1, whole spare stack height to the tag channel (70.07 um,
       channel 2 at 75 um)
     - -0.46 / -5.90
     - 80
     - 6
   * - e1
     - as y1, no SRAM diodes
     - as y1
     - 11
     - 0
   * - e3
     - as y1, no supply stacks inside the channels
     - as y1
     - 0
     - 0

Runs y1 and y1t4 read the same clock-tree database and gave the same
route, so the global route does not move with its thread count here. The
14 vertical overflows of run y1 are all on Metal4, with capacity 0: nine in
the cell row 712.8 to 720 um and one in the row below, both inside tag ways
2/3 (top edge 720.585 um), and four in the row 784.8 to 792 um, which holds
the last 2.1 um of the tag channel and 5.1 um of tag ways 0/1. In each the
router has taken a net out of the tag channel onto Metal5 over a tag row,
where no vertical layer is free. Run y2 repeats the placement of run t5 and
is not taken. An earlier reading of run y1's report, taken before the
report was written, gave 14 with none in the channels, and the message of
commit e185c2e repeats that; the report of the finished route is the one
above.

Run e3's route has no overflow in any cell of either direction; its total
wire is 4.92 m against 4.99 m in run e1 and its demand 559,947 against
573,322 in run y1. Its Metal3 and Metal5 edges crossed at the busiest column
of each channel in the macro field, summed over the channel's cell rows,
against the channel's tracks less the 15% reserve (the pins and the SRAM
edges take more, so the real share is higher):

.. list-table::
   :header-rows: 1

   * - channel
     - run y1 (column, wires)
     - run e3 (column, wires)
     - tracks less reserve
   * - channel 1
     - 1,642 um, 272
     - 1,642 um, 282
     - 347
   * - tag channel
     - 1,202 um, 248
     - 1,202 um, 264
     - 289
   * - channel 2
     - 1,361 um, 287
     - 1,382 um, 303
     - 347
   * - channel 3
     - 713 um, 234
     - 1,015 um, 230
     - 318

A weakness that these runs show and that is not fixed: the router meets
the target partly by long detours. In run y1, 240 nets have route guides
longer than twice their pins' half perimeter plus 200 um, 339 mm of wire
beyond it in all; in run e3, 203 nets and 257 mm. One of them in run y1,
``net17369``, has two pins, in the tag channel at x = 651 um and in the
space east of the tags at x = 1,631 um; its guides, 3.5 mm, run west over
tag ways 2/3 into the west band, along the north edge and down the east
band. Most of these nets join two channels, or a channel and the space
east of the tags (in run y1: channels 1 and 2, 27 nets; channel 1 or 2 and
that space, 62; the tag channel and that space, 36), which no layer joins
across an SRAM row, so the route goes round through a band. Their drivers
are mostly the capture registers of the data ways
(``u_data_array.g_capture[].word_q``). The placer's congestion estimate
does not know that an SRAM row blocks every vertical layer.

Supply stacks and mouth blockages in the flow, runs main5 to z2
---------------------------------------------------------------

Runs main5 and main6 are ``make signoff`` on commits c6e07ff and 94123bb,
stopped after their first global route (main5 because its supply script
left three cells on short rails in the column gap without a stack, which
the CI grid check found; main6 when the next change was ready). With the
stacks gone from the channels from the floorplan on, the routability pass
of the placer saw more room in the channels, and both placed at +0.01 ns
(TNS 0), another placement than run y1's. Their first global route:

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - placed WNS / TNS (ns)
     - overflow after the tree (table / report)
     - where
   * - main5
     - c6e07ff
     - +0.01 / 0
     - 42 / 44
     - 3 in the tag channel, 4 in the west band at its west end, 1 over
       the edge of a tag row, 36 vertical over the tag rows
   * - main6
     - 94123bb
     - +0.01 / 0
     - 39 / 38
     - 2 in the tag channel inside its east end (x = 1,188 um, capacity
       28, no strap), 4 in the west band at its west end (x = 424.8 um),
       1 over the edge of tag ways 0/1, 31 vertical over the tag rows and
       in the column gap
   * - z1
     - as main6, the placer's timing-driven buffers not kept
       (``GPL_KEEP_OVERFLOW = 0``)
     - -1.67 / -254.6
     - not routed
     -
   * - z2
     - as main6, soft blockages 40 um on each side of both ends of the
       tag channel (commit 895916e)
     - +0.01 / 0
     - 0 / none
     - none; the route had none left after thirty of its sixty rounds

On this placement the overflow had left the strap columns and sat at the
two mouths of the tag channel, as the supply stacks' capacity was no longer
the limit: where the channel's wires fan into the crowded west band, and
where they turn into the space east of the tags. Run z2 keeps cells out of
80 um at each mouth in global placement (``::plan(mouths)``); the detailed
placer and the repairs may still put cells there. Its route wire is
4.87 m (5.01 m in run main6) and its demand 554,613 (570,658).

Run main7 is ``make signoff`` on commit 895916e at eight threads. It placed
as run z2 did (+0.01 ns, TNS 0) and its first global route after the tree
is run z2's: no overflow, none left after thirty rounds
(``runs/main7_congestion.png``, made by ``make flow-picture`` on its
clock-tree database with the flow's diode script and sixty rounds, which
also ended without overflow). The same route repeated in a session of its
own to write its guides has 169 nets longer than twice their half
perimeter plus 200 um, 200 mm beyond it in all, against 240 nets and
339 mm in run y1. Its busiest columns, counted as above: channel 1 288
wires at x = 1,649 um, tag channel 260 at 1,202 um, channel 2 309 at
1,649 um, channel 3 235 at 1,361 um.

Run z1 was a test of why global placement ends at an overflow of about
0.19 instead of its target in every run since t1: its last timing-driven
pass keeps 6,466 buffers at that point, and the placer then diverges
(``GPL-0324``) and goes back to the last good iteration. Without kept
buffers it converged, but placed at -1.67 ns, so the flow keeps them.

Run main8 and supply stacks on every fourth strap, run main9
-------------------------------------------------------------

Run main8 is ``make signoff`` on commit fb25b5a, the flow of run main7,
taken to GDS and the full sign-off (``runs/main8.rst``). Its first global
route after the tree is run main7's, with no overflow. The sign-off ir
check failed it: 3.27% on VDD and 3.23% on VSS against 3%, in channel 2,
with 8,459 cell pins over 1%, nearly all in the channels. Their rails had
no stack left and were fed only at the channel ends, about 1,300 um apart.

Run main9 (flow of commit 268202c) keeps a stack on every fourth strap of
each net in the channels (246 kept, 803 taken out, where run main8 took
out 1,049), which puts a feed within about 150 um of any point between two
kept stacks. It resumed from run main8's tapcell database at eight threads
and stopped after the first global route after the tree::

   Total          1354897        545755           40.28%             0 /  0 /  0

It placed at -0.01 ns (TNS 0) and the route had no overflow left after 23
of its 60 rounds. We have not routed or signed it off, so its drop is an
estimate: OpenROAD's ``analyze_power_grid`` on the placed databases of
both runs, with the same assumed activity, gives a worst drop of 0.170 V
on VDD and 0.088 V on VSS for run main9 against 0.547 V and 0.621 V for
run main8. The activity there is far above the workload's, so only the
ratio counts, and scaled to run main8's sign-off figures it is about 1.0%
on VDD and 0.5% on VSS. The worst VDD point of the estimate lies at the
west end of channel 2 (x = 447 um), ahead of the channel's first kept
stack.
