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
