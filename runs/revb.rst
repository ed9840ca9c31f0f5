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
