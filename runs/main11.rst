Run main11: the committed flow routed to the end, and the repair round on the route
==================================================================================

Run main11 takes the stages of ``make signoff`` from run main10's global
route, which is the global-route stage of the committed flow (commit
931b934): synthesis and floorplan of run main8, placement of run main9
(the flow to placement has not changed since commit 268202c), the tree of
run ck2 (``runs/clock_tree.rst``) and the hold repair at the load pins of
commit 1d262b1. From there it runs the detailed route, the repair round on
the route (``flow/eco_route.tcl`` as of commit 931b934), the fill, the
final report and the GDS, at eight threads::

   make -f flow/flow.mk FLOW_RUN=main11 FLOW_CPUS=0-7 NUM_CORES=8 orfs-do-5_2_route

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - run main8 (flow of commit fb25b5a)
     - run main11 (flow of commit 931b934)
   * - first global route after the tree, overflow
     - 0
     - 0 (run main10)
   * - setup and hold after the repair on the global route (ns)
     - -0.84 and -0.37
     - -0.42 and -0.14 (run main10)
   * - detailed route, violations after each round
     - 40,465, 23,316, 21,767, 2,951, 1,039, 610, 405, 253, 223, 174,
       142, 124, 68, 15, 15, 15
     - 44,441, 27,010, 25,337, 4,739, 2,148, 1,495, 959, 789, 693, 489,
       310, 222, 204, 196, 194, 158
   * - detailed route, time at eight threads
     - 108 min
     - 157 min (9,558 s)

Its first round repeats run dxa to the count (8,538 violations at 30%),
so the route repeats at a fixed thread count. The route has 4.33 m of
wire and 340,120 vias.

The 158 violations left are 82 shorts and 54 spacing violations on
Metal2, 10 on Metal3, 1 on Metal4 and 11 shorts on Metal5; 4 of them
touch a supply net. They are not spread over the block: after the tenth
round, 264 of the 310 violations lay in two places of the west band,
x = 60 to 140 um, y = 830 to 870 um, and x = 120 to 240 um, y = 990 to
1,040 um. In the first, the standard cells fill 92% of the area (168
cells, 35 of them hold delay cells), against 47% for the block: 24 of
the delay cells drive other delay cells, in chains that end on 11 of the
lockstep comparator's registers (``u_lockstep.main_fields`` and
``shadow_fields``). The second holds 370 small cells at 67%. The router cannot reach
every pin there on Metal2. The chains come from the hold repair on the
global route (503 delay cells at their load pins, run main10), which
places each cell beside its load and so packs them round the registers
that need the most delay. Not fixed in this run.

Repair round on the route
-------------------------

The round read the route's own extraction (one corner of the flow's
rules, applied to both the slow and the fast libraries):

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - worst setup and hold slack on the extracted route, before repair
     - -1.82 ns (``u_bg_check.read_row[6]`` into
       ``u_data_array.enable_q[6]``), hold -0.01 ns
   * - hold cells at load pins (margin 0.02 ns)
     - 4
   * - sizing on setup (658 cells up, +0.3% area)
     - -1.28 ns (``u_data_array.read_q[4]``), 201 endpoints left of 628
   * - nets to route again
     - 1,119, 49 of them in router markers
   * - detailed route after the repair, violations after each round
     - 21,535, 5,770, 5,089, 1,769, 1,097, 832, 716, 545, 437, 429, 339,
       291, 289, 256, 254, 251 ...

The worst path at -1.82 ns runs from a background-check register
(``sg13g2_sdfrbpq_1``) driving 0.25 pF with 1.59 ns of slew, through a
placement buffer ``sg13g2_buf_1`` driving 0.36 pF with 1.85 ns of slew,
to a ``sg13g2_buf_16`` that drives 0.81 pF over eight loads, whose
farthest load sees 1.44 ns of wire delay. Every one of these is within
the kit's slew limit, so a repair of slew and capacitance leaves them
alone, and sizing took the path only to -1.28 ns. On the global route,
with its own parasitics, the same design read -0.42 ns (run main10): the
global route's estimate of these long nets is short of the extracted
route by more than a nanosecond.

After the repair round 255 nets were over the antenna ratio. The antenna
step put 485 diodes on them, and the detailed route after it stopped at
once::

   [ERROR DRT-0352] Input route guides are congested.

The diodes' nets had been routed globally with the detailed router's
layer range (Metal2 to Metal5), in which the global router has no Metal5
over the SRAMs (``flow/fastroute.tcl``), so every such net across an SRAM
row got a congested guide. Run main11 therefore has no final database,
and the committed flow stopped there too. The antenna step now routes
the diodes' nets in the global route's own layer range and then sets the
detailed router's range again (``eco_antennas`` in ``flow/eco_route.tcl``).
On run main11d's route (258 nets over the ratio) that step put in 486
diodes and its detailed route started and stood at 2,708 violations at
30% of its first round, where it had stopped before. Two rounds of that
route (a test, ``-droute_end_iter 1``) ended at 9,077 and 1,177
violations, with 6 nets left over the ratio. The step has not yet run to
the end inside the flow.

The route after the repair round is worse than before it (251 violations
after fifteen rounds against 158), and its late rounds ran on one thread
in effect (29 min of processor time in 29 min). Rerouting 1,119 nets
opened the router's work again in the packed places of the west band.

Run main12 is the same repair round from the same saved route with the
slew and capacitance repair ahead of it and buffering allowed in the
setup repair (commit 8d582c4). The slew and capacitance repair found 12
slew and 29 capacitance pins over and resized 8 cells; the setup repair
could not buffer on the extracted route (``RSZ-0075 makeBufferedNet
failed`` on each driver tried) and ended at the same -1.28 ns. Run main12
was stopped before its detailed route, since it would have routed the
same nets again.

Run main11d takes run main11's route as it stood before the repair round
(158 violations) through fill, final report and GDS, so that the sign-off
reads every class on the committed flow's route. Its results follow in
the next section.

Sign-off of run main11d
-----------------------

``signoff run signoff/lsu.toml -D run=main11d -j 5`` on commit 8d582c4
(the configuration and limits are those of commit 931b934), with the
project's own scripts beside it: ``make -f flow/flow.mk clock-groups
clock-cases check-floorplan views check-views views-cases
FLOW_RUN=main11d`` and ``make scan-sim``.

.. list-table::
   :header-rows: 1

   * - class
     - run main8
     - run main11d
   * - setup, func, slow / typical / fast (ns)
     - -5.90 (880 endpoints) / -1.06 (3) / +1.66
     - -2.53 (1,115) / -0.14 (4) / met
   * - output setup, func, slow (ns)
     - met
     - -1.19 (7 of 315, ``m_rsp_rdata[11]``)
   * - hold, both modes
     - -0.008 ns fast
     - met at every corner
   * - clk port skew, slow (ns)
     - 0.928 (125 of 4,900 over)
     - 0.641 (17 over), met at typical and fast
   * - slew and capacitance pins over, slow
     - 54 and 19
     - 119 and 62
   * - router markers (routing check)
     - 15
     - 158 (54 Metal2 spacing, 79 Metal2 shorts, 37 shorts found by the
       check)
   * - LVS shorts
     - 6
     - 23
   * - antenna nets
     - 265
     - 258
   * - static IR drop, VDD and VSS
     - 3.27% and 3.23% (failed)
     - 0.54% and 0.68% (passed)

The verdict::

   SIGNOFF FAIL lsu (not signed off): 21 passed; failed: ir, drc, record; open: routing, antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

ir failed only on its pending row, which had nothing left to cover (0.54%
on VDD and 0.68% on VSS at the workload's 89.45 mW), drc on 17 M2.b and
2 M3.b spacing markers of the kit's deck at the packed places of the west
band, and record on cell area, power, setup slack and wire length, which
moved from run main8's recorded figures. Hold is +0.003 ns at its worst.

The same sign-off with ``--record`` on commit 4efd95b (the drc row in
``signoff/pending``, the ir row removed) wrote ``runs/signoff.csv``::

   SIGNOFF OPEN lsu (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The worst slew pins are an output buffer (``output6586/A``, 4.39 ns) and
the pipe's response registers, which drive their output buffers over
long wires (``u_pipe.rsp_data[6]`` 656 fF against 300). With the flow's
own extraction the repair round found 12 slew and 29 capacitance pins over
(run main12), against 119 and 62 with the sign-off's slow-corner
extraction.

The project's scripts on run main11d: the clock group report (SRAM lead
1.169 ns slow, 0.784 ns typical, 0.582 ns fast; register leaves from 2.31
to 3.27 ns at the slow corner, mean 2.68 ns; port registers spread 0.61 ns
about their mean), the floorplan check on the final database, the scan
shift of all eight chains and the hand-off views with their check and its
bad input all passed. The clock group report's bad input with delay cells
ahead of the SRAM branch stopped with an error at first, since the branch
root's name carries a number that the tool appends; the bad input now
finds the root by its prefix (commit 3654e27), and both bad inputs fail
the report as they must (the open branch on arrival, the late branch on
the lead).
