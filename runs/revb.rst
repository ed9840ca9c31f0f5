Run revb: revision B outline from the same scripts
===================================================

Run revb took the placed netlist of run ci (the RTL as it stood then, at
``STORE_ENTRIES = 12``) through the floorplan alone, with the width set::

   make -f flow/flow.mk flow-floorplan FLOW_RUN=revb CORE_WIDTH=1664

The outline, macro, pin and grid scripts read the die from the database, so
nothing else changed. The SRAM rows, the west and north pins and the grid
stayed where they are in revision A, and the 85 east pins moved onto the new
east edge in the same order.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (run ci)
     - revision B (run revb)
   * - core (um)
     - 1785.12 x 1152.90
     - 1664.16 x 1152.90
   * - east band (um)
     - 212.32
     - 91.36
   * - utilization of the same netlist
     - 47.8%
     - 54.7%
   * - ratio
     - 1.548
     - 1.443

The floorplan check passed on it except for the keep-outs, which it judges
on a placed database: at the floorplan the tie cells still stand where the
tie repair put them, beside the SRAM pins.

The ratio of revision B falls under the 1.5 that the floorplan rules give
for revision A. The check applies only the height rule once the width is set.
Not run: placement and routing of revision B.

Run revb2: the width of the measured outline
--------------------------------------------

Once the outline followed the measured 544,835 um2 and a west band of
420 um, revision B is 1700.64 um wide (``doc/plan.rst``, Floorplan). Run
revb2 took the netlist of run q7 through the floorplan at that width::

   make -f flow/flow.mk flow-floorplan FLOW_RUN=revb2 CORE_WIDTH=1700.64

The die is 1720.80 x 1175.58 um, the SRAM rows stand where they stand in
revision A (the field from x = 430.08 um to 1663.04 um), and the east band is
47.7 um, above the 40 um that ``flow/outline.tcl`` requires. Placement and
routing of revision B were not run.

Run revb3: the width of the frozen outline
------------------------------------------

At the frozen 562,263 um2 revision B is 1716.96 um wide (``doc/plan.rst``,
Floorplan). Run revb3 took the frozen netlist through placement at that
width, with the keep-outs and placement density of run k7::

   make -f flow/flow.mk flow-place FLOW_RUN=revb3 CORE_WIDTH=1716.96 FLOW_CPUS=14 NUM_CORES=1

The floorplan check passed on the placed database, pins, SRAM rows,
keep-outs, chains and layers included::

   PASS utilization: 54.0% of the core less the SRAMs (562263 um2 of cells), target 54% within 1 point
   PASS outline: core 1716.96 x 1160.46 um at the set width, ratio 1.480

The east band is 64.0 um. Placed timing at the slow corner was -1.25 ns
(TNS -820 ns) on one thread, against -2.24 ns for revision A on six (run
main2); placements on different thread counts are not comparable. Not
run: the clock tree, routing and sign-off of revision B, and its own
sign-off configuration.

Run revb4: the timing-driven flow and the first global route
-------------------------------------------------------------

Run revb4 took the frozen netlist through the flow of commit 41b66e1
(timing-driven placement, the channel shares of run t4, sixty global-route
rounds, repair after the global route) at 1716.96 um, six threads::

   make -f flow/flow.mk flow-final FLOW_RUN=revb4 CORE_WIDTH=1716.96 FLOW_CPUS=4-9 NUM_CORES=6

It placed at -0.01 ns (TNS -0.03 ns). The first global route after the
tree overflowed 2,227 times, against 17 for revision A on the same flow
(run main3)::

   Total          1195133        640878           53.62%             8 /  8 / 2227

Read by region, the congestion report sums to 2,622: 101 in the channels
(61 in the tag channel, 40 in channel 2), 429 in the west band, which
revision A kept clean, 1,954 over the SRAM rows, 71 in the column gap and
67 in the east band. Where the logic of the 134 um taken off the east band
went has not been read yet. The setup repair after the route ended at
-0.85 ns, and the hold repair showed -1.81 ns on a scan link into
``u_tag_array.din_q`` when the run was stopped, to free its threads for
CI. Revision B's own configuration (``signoff/lsu_revb.toml``,
``make signoff-revb``) was written, but no detailed route and no sign-off
of revision B has been run, and its channels need work of their own.

Run revb7: the flow of commit 895916e
-------------------------------------

Run revb7 took the frozen netlist through the flow of commit 895916e (no
diodes at tied SRAM inputs, no supply stacks inside the channels, soft
blockages at the mouths of the tag channel) at 1716.96 um, three threads::

   make -f flow/flow.mk flow-grt FLOW_RUN=revb7 CORE_WIDTH=1716.96 FLOW_CPUS=9-11 NUM_CORES=3

It placed at -0.01 ns (TNS -0.01 ns). The first global route after the
tree overflowed 1,336 times, against none for revision A on the same flow
(run main7)::

   Total          1205834        641091           53.17%             5 /  5 / 1336

By region: 97 in the channels (48 in the tag channel, 49 in channel 2),
96 in the west band, 61 in the east band, 36 in the column gap and 1,046
over the SRAM rows. The run was stopped in the repair after the route.
Revision B still has no detailed route and no sign-off.

Runs rc1 to rc7: why the first global route of revision B overflows
-------------------------------------------------------------------

Every run below is the frozen netlist through the flow at three threads,
stopped after the first global route after the tree
(``SKIP_INCREMENTAL_REPAIR=1``). Run rc1 is revision B on the flow of
commit fb25b5a and gives run revb7's route exactly (demand 641,091). Run
rc2 is revision A on the same flow and threads, and its route is run z2's
(demand 554,613, no overflow). The flow is deterministic at a fixed thread
count, so rc2 is the reference for everything below.

The route's own table for run rc1 puts almost all of it on Metal4::

   Metal2          235556        141979           60.27%             1 /  1 / 117
   Metal3          288531        212644           73.70%             2 /  0 / 40
   Metal4          245293        110907           45.21%             0 /  2 / 962
   Metal5          436454        175561           40.22%             2 /  2 / 217
   Total          1205834        641091           53.17%             5 /  5 / 1336

Counted from ``congestion.rpt`` by the middle of each cell, 1,074 lie over
the SRAM rows, nearly all vertical at capacity 0, 91 in the west band, 60
in the east band, 49 in channel 2, 48 in the tag channel, 7 in the
back-to-back gaps, 1 in the column gap and 6 at the halos. Over the rows
they gather above and below the space east of the tags (data ways 1 and 2,
odd column, 163 and 158) and over the tag rows west of the column gap
(396). The route wire is 5.80 m against 4.87 m in run rc2. The overflow in
the gcell columns under the TopMetal1 straps is a quarter of the band
overflow, which is their share of the columns, so the supply stacks are
not where it comes from.

Where the east band's cells went. Placed cell area by region:

.. list-table::
   :header-rows: 1

   * - region
     - rc2, revision A (um2, density)
     - rc1, revision B (um2, density)
   * - west band
     - 328,031 (0.673)
     - 384,401 (0.789)
   * - east band
     - 130,172 (0.567)
     - 52,999 (0.714)
   * - space east of the tags
     - 23,212 (0.245)
     - 34,697 (0.367)
   * - channels 1, tag, 2, 3
     - 157,386
     - 168,485

Of the 77,000 um2 that left the east band, 56,000 went to the west band.
Among them are the 192 pseudo-LRU flops and their gates, which run rc2
placed in the south of the east band and run rc1 in the south-west corner
of the west band, and 68 flops of the background checker. 170 APB flops
went into the space east of the tags. The placer says why the west band
took them::

   [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.7600

It then raised the target to 0.83 in its timing-driven passes and to
0.85 for routability, where revision A went from 0.70 to 0.77 only.

What the route had to carry. Nets crossing a horizontal cut on Metal2 and
Metal4 (guides of the first global route, run rc5 from the trials below):

.. list-table::
   :header-rows: 1

   * - cut
     - west band, rc2 / rc1 / rc5
     - east band, rc2 / rc1 / rc5
   * - y = 918 um (data way 1)
     - 926 / 1,383 / 1,040
     - 500 / 228 / 226
   * - y = 790 um (tag rows)
     - 1,143 / 1,489 / 1,271
     - 496 / 179 / 163
   * - y = 590 um (data way 2)
     - 939 / 1,196 / 1,129
     - 530 / 215 / 228

The west band has about 1,370 vertical tracks after the reserve, and the
east band of revision B about 210. In revision A the east band carried 174
to 237 nets that reach beyond it, revision B's 50 to 97, and its cells fill
the rest. The west band's own nets grew by 161 to 474 at these cuts with
the cells it took. Nets that join two compartments of the stack (the
channels, the tag channel with the space east of it) without a pin in a
band rose from 313 to 408, those between channels 1 and 2 from 65 to 132.
The 300 nets that use the overflowing cells over the rows are mostly
write-data nets shared by the pin registers of channels 1 and 2
(``u_data_array.din_q``, driven by the placer's buffers), the APB error
injection mask (``u_apb_regs.inject_word_mask``), which reaches the write
data of every array, and the tag results and addresses between the tag
channel and channels 1 and 2. Revision A routes them down its east band.

Trials, all at the revision B width only (revision A keeps every setting):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS / TNS (ns)
     - first global route
   * - rc1
     - none
     - -0.01 / -0.01
     - 1,336
   * - rc3
     - east band held to 30%, space east of the tags open
     - +0.02 / 0
     - 9,345 after 10 rounds (rc1: 2,514), stopped
   * - rc4
     - space east of the tags open
     - -0.79 in the second repair, stopped
     - not run
   * - rc5
     - channels held to 60% instead of 50%
     - 0.00 / 0.00
     - 1,314
   * - rc6
     - as rc5, east band held to 50%
     - -9.70 before repair, -5.47 in it, stopped
     - not run
   * - rc7
     - channels held to 70%
     - -0.52 / -49.08
     - 1,944

Opening the space east of the tags draws logic that serves both channels
into it: run rc3 had 428 nets between channel 1 or 2 and the tag channel
or the space east of it, against 113 in run rc1, and run rc4
took the channels from 0.48 to 0.41 and lost 0.8 ns. Holding the east band
back sends its cells into the west band (0.826 in run rc6). With the
channels at 60% the placer's target is 0.74, the west band holds 0.754,
its cut counts come back most of the way to revision A's and the route is
shorter (4.80 m, demand 528,949)::

   Metal4          245293         86374           35.21%             1 /  3 / 1044
   Total          1205834        528949           43.87%             7 /  6 / 1314

By region in run rc5: 1,186 over the rows, 43 in the east band, 37 in
channel 2, 29 in the tag channel, 10 in the back-to-back gaps, 7 in the
west band, 1 in the column gap and 1 east of the tags. The flow does not
keep this setting, because its gain in the total over run rc1 is within
the placement noise noted below.

Run rc7 takes the same step further and is worse on both counts: it
misses the placement target of -0.375 ns, and its route overflows 1,944
times (1,704 over the rows, 82 in channel 2, 69 in the east band), with a
demand of 610,060. So the 60% of run rc5 is not a trend that more would
improve, and its gain over run rc1 in the total is within the noise below.

What is not fixed. The crossings over the rows remain, now with the west
band free: the nets that revision A routes down its east band cannot turn
west either, because at x = 500 um channel 2 and the tag channel already
carry 312 and 258 wires in run rc5, close to their tracks, while their
eastern halves carry 86 to 255. No keep-out setting tried removes them.
What would is fewer nets that need the east band, for example the shared
write-data and injection nets split into one branch for each channel at
the west band, which buffering may do in revision B. That was not tried.

Each run is a single placement, so differences below about 10% in the
overflow are not separated from placement noise (the timing-driven buffers
alone took 54,000 um2 in run rc5 and 71,000 um2 in run rc1). Not run: any
detailed route, the repair after the global route, sign-off of revision B,
and a second placement of any setting.

In revision B about 170 APB flops on ``pclk`` lie in the space east of the
tags, already in run rc1 on the committed flow, although the Clock plan
places every ``pclk`` register in the east band. That text has not been
changed, and the ``pclk`` tree of revision B has not been judged.

Runs rd1 to rd9: a floorplan of its own for revision B
------------------------------------------------------

Runs rc1 to rc7 kept the floorplan of revision A and only cut its east
band. Runs rd1 to rd9 give revision B bands and channels of its own
(``doc/plan.rst``, Floorplan, Revision B). Every run is the frozen netlist
on six threads, stopped after the first global route after the tree::

   make -f flow/flow.mk flow-grt FLOW_RUN=rdN CORE_WIDTH=1716.96 FLOW_CPUS=8-13 NUM_CORES=6 SKIP_INCREMENTAL_REPAIR=1

Runs rc1 and rc2 were made on three threads, so the rd runs are compared
with them by region, not cell for cell.

Where the nets cross. The tag rows are 784.48 um wide and start at the
field's west edge, so they cover the column gap, which starts 596.48 um
into the field. North of channel 2 the gap ends in the 8 um gaps beside
the tag rows. Counted on the Metal2 and Metal4 guides of run rc2
(revision A), 455 to 486 nets cross each row between channels 1 and 2 in
the east band, and 156 to 214 of them reach beyond it. The gap carries 33
to 68, most of them between channels 2 and 3. In run rc1 the gap carried
88 nets across data way 1 and 34 over the tag rows, where it leads
nowhere.

Run rd1: west band 384 um, column gap 8 um, east band 132 um, channels as
in revision A. These bands are those of commit 3ad9404, which already
holds the channels of run rd3 as well. The placer started from its target
of 0.70 without the ``GPL-0302`` warning of run rc1 and ended at 0.80
(run rc1: 0.85). At placement the west band held 324,531 um2 (0.728) and
the east band 105,168 um2 (0.687). The route overflowed 1,005 times::

   Metal4          244778         92743           37.89%             1 /  2 / 771
   Total          1203061        591881           49.20%             6 /  5 / 1005

The bands were full but nearly clean (west band 8, east band 2). The east
band carried 443 and 446 nets across data ways 1 and 2, about 97% of its
tracks, and the west band up to 1,200 of its 1,320 at the tag rows. Of
the 787 overflows over the rows nearly all lie in the first 60 um of data
ways 2 and 3 next to channel 2, falling off with the distance from it, and
none in TCM half 0. They are wires of channel 2 that found no Metal3 or
Metal5 track in it and took Metal5 over the rows, where every step north
or south overflows. Channel 2 carried 304 to 306 nets at its ends against
about 306 tracks, while channels 1 and 3 carried at most 258 and 247 of
about 291.

Run rd2: the gap at 40 um in every row, west band 360 um, east band
124 um. Channel 2 overflowed 41 times instead of 161, because the nets
between channels 2 and 3 crossed in the middle, but 20 overflows moved
to the gaps beside the tag rows, where the gap ends, 66 to the narrower
west band and 33 to the east band: 820 in all.

Run rd3 (commit 3ad9404): the bands of rd1, channels 1 and 3 at 71 um, the
spare height split evenly between channel 2 (86.53 um) and the tag
channel (66.53 um), and soft blockages at both mouths of channel 2. It
placed at +0.02 ns and overflowed 816 times. The added tracks of channel
2 filled at once (360 nets at its west end against about 336 tracks), and
the rows beside it still took more than 500 overflows.

Run rd4 (commit e5dd6a6, before the last row was made flush): rd3 with a
40 um gap in the rows south of channel 2 only, moved 32 um west so that
the field keeps its east edge. It placed at -0.10 ns and was stopped after
20 rounds of the route at 1,718 overflows (run rd3: 925 at that round),
most of them over the tag rows and in the west band beside them.

Run rd5 (not committed): the tag rows at the north edge, so that a 40 um
gap runs through every data row and joins channels 1, 2 and 3 in the
middle, with the east band at 100 um. The placer raised its target to
0.86, the design placed at -1.68 ns (TNS -91.47 ns), worst on a TCM
capture path into the response check bits, and the tree step stopped when
the detailed placer could not place a store-buffer flop::

   [ERROR DPL-0036] Detailed placement failed.

Run rd6 (commit 340b345): the bands of rd1, channel 2 at 94.84 um and held
to 50%, channels 1 and 3 at 69 and 63 um, the tag channel at 68.22 um. It
placed at +0.01 ns (TNS 0), and the route came down faster than in any
earlier run (1,165, 574 and 321 overflows after 10, 20 and 30 rounds)
and ended at 384::

   Metal4          244796         95413           38.98%             0 /  2 / 247
   Total          1202390        606881           50.47%             3 /  4 / 384

By region: 28 in channel 2, 25 in the tag channel, 16 in the east band,
14 in the west band, 5 in the back-to-back gaps, 2 in the column gap, 7
at the field's edges and 287 over the rows. Over the rows they lie over
the tag rows (128, most of them east of x = 786 um, around the end of the
column gap) and over the odd half of data way 2 (89), under the space east
of the tags, where nets between that space and channel 2 find the east
band full. After 30 rounds the tag rows' overflow had been in their west
half, next to the west band. All 117 ``pclk`` registers lie in the east
band (run rc1: 13 in the space east of the tags).

Run rd7 (commit 2536388): rd6 with the tag rows 48 um east of the field's
west edge, so that the west band is 432 um wide beside them, and the
space east of the tags, which had tracks to spare, 368 um. It placed at +0.01 ns
(TNS 0). The route reached 764, 270 and 218 overflows after 10, 20 and 30
rounds and ended at 340, with a demand of 566,546 and 5.07 m of wire::

   Metal4          244772         89443           36.54%             0 /  1 / 242
   Total          1202185        566546           47.13%             3 /  3 / 340

By region: 48 in channel 2, 19 in the tag channel, 3 in the east band,
none in the west band, 7 over the tag rows and 260 over the data rows,
nearly all in data ways 2 and 3 beside channel 2. Channel 2 carried 394
nets at its west end and 301 to 342 elsewhere against about 369 tracks,
and the tag channel 259 of about 265, while channels 1 and 3 carried at
most 225 and 212 of about 268 and 245.

Run rd8 (not committed): rd7 with channels 1 and 3 at 63 and 59 um, the
tag channel at 72.22 um and channel 2 at 100.84 um, so that each channel
kept about the share of its tracks that run rd7 used. It placed at
-0.20 ns (TNS -2.03 ns), and its route was at 1,235, 659 and 502
overflows after 10, 20 and 30 rounds, against 764, 270 and 218 for run
rd7, most of them again beside channel 2 and a few now in channel 3. It
was stopped there, and the flow keeps the channels of run rd7.

Run rd9: rd7 with channel 2 held to 40% instead of 50%. It placed at
+0.02 ns (TNS 0). The route reached 849, 153 and 115 overflows after 10,
20 and 30 rounds and ended at 180, with a demand of 567,677 and 5.08 m of
wire::

   Metal4          244772         89233           36.46%             0 /  1 / 155
   Total          1202185        567677           47.22%             2 /  3 / 180

By region: 6 in channel 2, 1 in the tag channel, 9 in the east band, 2 in
the back-to-back gaps, none in the west band, and 162 over the rows: 56
over the tag rows, 29 over data way 1 and 33 over data way 2 in the odd
column, 32 over data ways 2 and 3 in the even column and 12 over data way
3 in the odd column. All 117
``pclk`` registers lie in the east band. The floorplan check passes on it
and fails on run rd7 with these settings (channel 2 without its 40%
blockage).

.. list-table:: First global route after the tree, revision B
   :header-rows: 1

   * - run
     - floorplan
     - placed WNS / TNS (ns)
     - overflow
     - in the channels
     - over the rows
   * - rc2
     - revision A (1850.88 um core)
     - +0.01 / 0.00
     - 0
     - 0
     - 0
   * - rc1
     - revision A's, east band cut to 64 um
     - -0.01 / -0.01
     - 1,336
     - 97
     - 1,074
   * - rd1
     - west band 384 um, gap 8 um, east band 132 um
     - +0.01 / 0.00
     - 1,005
     - 186
     - 787
   * - rd2
     - gap 40 um, west band 360 um, east band 124 um
     - -0.01 / -0.01
     - 820
     - 69
     - 622
   * - rd3
     - rd1 with channel 2 at 86.53 um
     - +0.02 / 0.00
     - 816
     - 101
     - 692
   * - rd4
     - rd3 with a 40 um gap south of channel 2
     - -0.10 / -0.65
     - 1,718 after 20 rounds, stopped
     -
     -
   * - rd5
     - tag rows at the north edge
     - -1.68 / -91.47
     - not routed (tree step stopped)
     -
     -
   * - rd6
     - rd1 with channel 2 at 94.84 um and 50%
     - +0.01 / 0.00
     - 384
     - 53
     - 287
   * - rd7
     - rd6 with the tag rows 48 um east
     - +0.01 / 0.00
     - 340
     - 67
     - 267
   * - rd8
     - rd7 with channel 2 at 100.84 um
     - -0.20 / -2.03
     - 502 after 30 rounds, stopped
     -
     -
   * - rd9
     - rd7 with channel 2 held to 40%
     - +0.02 / 0.00
     - 180
     - 7
     - 162

Channel counts are channels 1, 2, 3 and the tag channel, by the middle of
each congested cell of ``congestion.rpt``. The target, no overflow in the
channels as revision A has, is not met.

Revision A stays as it was. Runs rd0a to rd0j built revision A's
floorplan (``make -f flow/flow.mk flow-floorplan``, six threads on one
core): rd0a from the scripts of commit af50130, the others from the
scripts after each change above, up to rd0h from those of run rd7 and
rd0i from those of commit 3bb0218 (with run rd9's channel 2 density, a
revision B value, changed while it ran) and rd0j from those of commit
2cd694c. Every ``2_floorplan.odb`` has the sha1
a775e2c0fe4183adcfc780a145de5ee6a3a9ecd7.

The floorplan check holds revision B to its own bands, tag-row offset,
channels, channel densities and mouths, and to the set width. It passes
on runs rd6, rd7 and rd9 (each with its own settings) and on run rc2
(revision A), and fails on run rc1
(revision B with revision A's floorplan) on the macro positions, the east
band and the channels' blockages. ``make -f flow/flow.mk flow-cases``
passed for both revisions, each bad input failing as it must
(``FLOW_RUN=rd9 CORE_WIDTH=1716.96``, likewise rd7 and rd6, and
``FLOW_RUN=rc2``). The supply points of ``signoff/lsu_revb.toml``
were printed again from run rd7's grid, and no drop analysis was run on
them.

What is left are 7 overflows in the channels and 162 over the rows, most
of them where nets between the space east of the tags and channels 1 and 2
cross the odd column to reach the east band (run rd9). More height from
channels 1 and 3 made the route worse (run rd8). The netlist side, which
buffering may change in revision B, is not tried: the write-data nets
that drive the pin registers of channels 1 and 2 from one driver could be
split into one branch for each channel in the west band. Run rd9 is the
first of its setting, and its gain over run rd7 has not been repeated on
another placement.

Not run: the repair after the global route, any detailed route, sign-off
of revision B and ``make signoff-revb``, a second placement of any
setting, and the ``pclk`` tree of revision B. Each run is one placement,
so differences of about 10% in the overflow are within placement noise
(run rd8 placed 0.21 ns worse than run rd7 on a small change). Only a
placement picture of run rd6 was made and looked at, and it is not kept
here. The message of commit 3ad9404 names run rd1, but that commit
already holds the channels of run rd3.

Runs rd10 and rd11: revision B with the tree, hold and routing stages of revision A
-----------------------------------------------------------------------------------

Run rd10 takes run rd9's placement (the placement flow has not changed
since) through the committed tree, global route and detailed route at six
threads (commit 931b934, ``CORE_WIDTH=1716.96``). Run rd9 had been made
with the tree settings from before commit 1d262b1. The tree stage took
4 min 26 s: the SRAM branch leads by 1.153 ns at placement, the scan
chains were restitched (3,877 of 5,007 links within one leaf net) and
363 hold cells went in at their load pins.

The first global route after the tree overflowed 147 times (demand
593,157), against 180 for run rd9::

   Metal4          244772         95603           39.06%             0 /  1 / 116
   Total          1202185        593157           49.34%             2 /  4 / 147

By region: 4 in channel 2 (its east end, x = 1,537 to 1,573 um), 7 in
the tag channel (its east mouth, x = 1,213 to 1,220 um, where the tag
channel opens into the space east of the tags), 20 in the west band, 4 in
the east band, 5 in the gaps beside the tag rows and 129 over the rows
(tag rows 57, data way 1 24, data way 2 40, data way 3 8). The target, no
overflow in the channels, is missed by 11.

The repair on the global route took 54 min. Setup started at -2.30 ns on
849 endpoints (``u_pipe.rsp_data[16]``) and ended at -1.45 ns on 539
(``u_pipe.rsp_data[20]``), with hold at -0.02 ns
(``u_data_array.read_q[0]``) and 71 hold endpoints left for want of setup
slack. With placement parasitics the same database has no setup miss
(+2.40 ns on its worst register path), so the misses come from the
global route's wires, not from the placement.

The detailed route started with 100,506 violations after its first round
(39 min at six threads; revision A's run main11 had 44,441 after 12.5
min at eight), 35,912 of them shorts on Metal2 and 18,090 on Metal3, and
4.88 m of wire against 4.33 m. Its second round ended at 88,805, and the
run was stopped there: at that rate it would not have ended within a
working day.

Run rd11 takes run rd10's tree and sets the global route's Metal2
adjustment to 0.65 instead of 0.2 (Metal3 to Metal5 stay at 0.15), to
see whether a global route that leaves Metal2 to the cells' pins eases
the detailed route. It overflowed 13,261 times after its 60 rounds,
11,220 of them on Metal4: revision B's vertical wires do not fit on
Metal4 alone. It was stopped before its repair, and the setting is not
taken.

What is left for revision B is the floorplan's capacity: its detailed
route does not converge on the committed floorplan, its global route
lengthens the nets by 13% over revision A's, and setup on the global
route is 1 ns worse than revision A's. Not run: a second placement,
any change of the floorplan after run rd9, the write-data split named
above, and the sign-off of revision B.

Runs rd12 to rd15: revision B with the tree and estimates of run main17
-----------------------------------------------------------------------

The changes of ``runs/main17.rst`` were run on revision B beside revision
A's, at six threads on six cores::

   make -f flow/flow.mk orfs-do-cts orfs-do-5_1_grt FLOW_RUN=rd14 CORE_WIDTH=1716.96 FLOW_CPUS=8-13 NUM_CORES=6

.. list-table::
   :header-rows: 1

   * - run
     - placement, tree and estimates
     - first global route after the tree
     - repair on the global route
   * - rd10
     - run rd9's placement, the tree of commit 931b934
     - 147 overflows, 11 in the channels
     - -2.30 to -1.45 ns in 54 min (platform values)
   * - rd12
     - placed again with the wire capacitance of ``flow/layer_rc.tcl``
       from placement on, leaves ``sg13g2_buf_4``
     - 1,529 overflows (Metal4 930, Metal5 373)
     - stopped
   * - rd13
     - as rd12 with the placer's repairs not kept
     - stopped in placement, as run main15
     - 
   * - rd14
     - run rd9's placement, tree buffers of 4, 8 and 16, the calibrated
       values from the tree on
     - 57 overflows (Metal4 48)
     - -2.35 ns after 1,200 passes, stopped
   * - rd15
     - placed again with repairs at half the kit's limits (placed +0.01 ns),
       tree and values as rd14
     - 48 overflows (Metal4 41, Metal5 6, Metal2 1)
     - began at -3.56 ns on 1,277 endpoints; stopped in its hold step

Of run rd15's 48 overflowed edges, 44 are vertical at the edges of SRAM
rows, in the gcell that holds the row's edge where wires enter the SRAM
pins from the channel beside it (16 at data way 2, 9 each at data ways 1
and 3, 10 at the tag rows), 2 are horizontal in channel 2 and 1 in the
8 um gap above data way 2. Against run rd10 the lighter tree and the
repairs took the overflow from 147 to 48, and from 11 to 2 in the
channels, on the same floorplan. No detailed route of revision B ran in
this round, so whether its router converges now is not known.

Runs rd18 and rd19: the clock nets' capacitance and the balance
---------------------------------------------------------------

Run rd18 is run rd15's placement with the tree stage of commit d0a5d2e
(clock nets at 1.23 times the platform's value) at six threads pinned to
six cores. Its first global route after the tree overflows 49 times
(demand 558,400, 4.98 m), against run rd15's 48 (561,185, 5.00 m) with
the earlier tree. It was stopped in the stage's repair, to free the cores
for run main21's detailed route. Run rd19 takes run rd18's tree database
through the global-route stage of commit a1d7dd2, with the balance of
the tree, on one thread. The balance took the register arrivals on its
global route from 2.883 to 4.644 ns (131 beyond 0.5 ns of the mean) to
3.551 to 4.627 ns with 312 delay cells and 2 on the SRAM branch, and 46
registers stay beyond 0.5 ns of the mean: the latest ones lie 0.52 ns
above the last pass's target (4.104 ns), and the balance only pads. The
stage's first global route after the balance overflows 66 times (demand
567,907, 5.06 m), against run rd18's 49. Run rd19 was stopped after that
route, to free its core.

Runs rd20 to rd22: the balance's window and register groups
-----------------------------------------------------------

Runs rd20 to rd22 take run rd18's tree database through the global-route
stage, each on six threads pinned to six cores, with the balance of the
commit named. The balance's log (``FLW-0946`` and ``FLW-0947``), register
arrivals on its global route, slow corner:

.. list-table::
   :header-rows: 1

   * - run
     - balance
     - after pass 0
     - after pass 1
     - after pass 2
   * - rd19
     - 98th percentile, tree cells only (commit a1d7dd2)
     -
     -
     - 3.551 to 4.627 ns, 46 beyond 0.5 ns of the mean
   * - rd20
     - target at most 0.45 ns below the latest register, tree cells only
       (working tree before commit 6dcab0b)
     - 3.010 to 4.625 ns, 134 beyond; stopped
     -
     -
   * - rd21
     - and register groups driven by a delay cell at their first register
       (commit 6dcab0b)
     - 3.010 to 4.625 ns, 134 beyond
     - 3.634 to 5.127 ns, 152 beyond; stopped
     -
   * - rd22
     - and register groups driven by a buffer at their centre (commit
       f51c47c)
     - 3.010 to 4.625 ns, 134 beyond
     - 3.622 to 4.695 ns, 2 beyond
     - 3.882 to 4.678 ns, 2 beyond

All start from 2.883 to 4.644 ns with 131 registers beyond 0.5 ns of the
mean. In run rd20 the first pass padded 17 subtrees and raised the mean
from 3.34 to 3.89 ns, but the earliest registers share nets with
registers near the latest, so no tree cell above them can be padded. In
run rd21 a delay cell driving a group of such registers from the first
one's place put some of them 0.5 ns past the latest register before it;
with a buffer at the group's centre and the delay cells ahead of it
(run rd22), each delay cell drives one short net. Run rd22 put 177 delay
cells in, 3 of them on the SRAM branch, which leads by 1.540 ns (1.516
before).

Run rd22's first global route after the balance overflows 67 times
(Metal4 61, Metal5 3, Metal2 2, Metal3 1; demand 557,841), against run
rd19's 66: the balance's cells do not move the overflow at the SRAM row
edges. The stage's setup repair went from -5.93 ns (1,036 endpoints) to
-2.24 ns by its 470th iteration, and between its 650th and 690th a move
took the worst path to -5.47 ns (``u_pipe.rsp_data[31]``), where it
stayed.

Run rd22 went on into revision B's first detailed route, with the flow of
commit ba208b9 on six threads pinned to six cores. The router found
62,607 violations after its first round and 42,050 after its second (run
main24, revision A on the same flow: 43,905 and 26,583). It was stopped
there, to free the cores for a CI check; revision B's route has not been
taken further.

Run rd22's global-route database read with the stage's estimate (the
wire values of ``flow/layer_rc.tcl``, slow corner) gives its -4.83 ns on
``u_bg_check.count[10]`` into itself, through 19 cells whose weak drivers
carry long nets: ``_48186_`` (``sg13g2_nor3_2``) drives 0.235 pF with
2.30 ns of slew and 1.71 ns of delay, ``_48187_`` (``sg13g2_nor2_1``)
0.101 pF with 1.64 ns, ``_52374_`` (``sg13g2_inv_1``) 0.152 pF. The
``pclk`` group's worst path (-0.55 ns, ``apb_paddr[11]`` into
``u_apb_regs.apb_prdata[8]``) has the same form, a ``sg13g2_nand2_1``
on 0.290 pF with 2.74 ns of slew. The stage's last repair left 20 slew
violations and 1 capacitance violation. The background checker's
registers serve every memory, and on revision B's floorplan their logic
is spread over long nets that the repairs on the global route did not
buffer.
