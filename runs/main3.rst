Run main3: make signoff on the timing-driven flow
=================================================

``make signoff`` was started on commit 8e4ba4c in its own working tree,
eight threads, and rebuilt ``build/flow/main`` from synthesis. Once the
sixty global-route rounds of runs x10 and x11 were known, the run was
stopped in its detailed route, the tree moved to commit 41b66e1 (only the
global-route rounds differ) and the flow resumed from the clock-tree
database of the same run (``orfs-do-route orfs-do-finish``), then the
sign-off steps of ``make signoff`` ran on commit ed667f7, whose
configuration reads the same for revision A. The resumed steps did not
stream the GDS, so ``orfs-do-gds`` streamed it afterwards, and a second
``signoff run signoff/lsu.toml --record`` judged the layout with it
(``make signoff`` itself streams the GDS in ``flow-final``). The RTL is the
frozen one of commit 951441a on the frozen outline. The global route took
36 minutes with its repair, the detailed route 89.

.. list-table::
   :header-rows: 1

   * - stage
     - run main2 (flow of commit a268edb)
     - run main3 (flow of commit 41b66e1)
   * - placement, worst setup slack and TNS (ns)
     - -2.08 / -626
     - -0.07 / -0.36
   * - global route after the tree, overflow
     - 1,628 (317 in the channels)
     - 17 (1 in the tag channel, the rest vertical over the tag rows)
   * - setup and hold after the repair at the global route (ns)
     - not repaired
     - -1.55 (checker write-back) and -0.41 (scan links)
   * - detailed route, violations after each round
     - 48,576, 28,688, 27,408, 8,723, 6,703, 6,106
     - 46,923, 25,054, 23,603, 4,370, 1,757, 1,088, 898, 845, 775, 719,
       641, 594, 587, 575, 543, 538

The router's last 538 markers are 252 Metal5 and 226 Metal4 shorts, 57
spacing markers and 3 Via4 cut spacings. The first entries of each kind in
the sign-off routing check are signal wires against the supply stripes over
the tag rows (for example ``VDD`` and ``net17325`` on Metal5 at 1,018.2,
711.8 um); the rest were not read one by one.

The verdict of the recorded run::

   SIGNOFF OPEN lsu (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Per mode and corner (func, then shift):

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func (ns)
     - -4.42 (998 endpoints, ``u_pipe.q_valid`` into ``u_tcm.row_q``)
     - -0.83 (9)
     - +0.71
   * - output setup, func (ns)
     - -1.02 (``fault_lockstep``)
     - +0.32
     - +1.12
   * - hold, both modes (ns)
     - +0.10
     - +0.04
     - -0.063 (3 scan links into ``u_data_array.din_q``)
   * - setup, shift (ns)
     - +1.65
     - +4.08
     - +5.43
   * - recovery and removal (ns)
     - met
     - met
     - removal -0.010 in shift (8 endpoints from ``rst_n``)

Against run main2 the slow-corner setup went from -8.28 ns to -4.42 ns
and the failing endpoints from 4,052 to 998, typical from -1.94 ns to
-0.83 ns, and the worst hold from -0.149 ns to -0.063 ns. Slew and
capacitance misses fell from 662 and 150 pins to 84 and 41. The clk port
skew rose from 0.553 ns to 0.681 ns (186 of 4,900 port registers), and the
project's clock group report gives the SRAM clock pins a lead of 0.86 ns
over the register leaves at the slow corner, against the 1.1 ns of the
Clock plan (1.04 ns in run main2). The tree is built on placement
parasitics and nothing balances it again after the route. IR drop is
0.48% on VSS and 0.26% on VDD at 87.0 mW from the workload. 230 nets break
the antenna rule, since the router's antenna round stays out.

The kit's deck finds 39 markers (M4.b 20, M5.b 9, M4.e 8, M2.b 2), against
493 in run main2, and LVS 5 shorts, against 81. One short joins VDD, VSS
and a clock net at ``clkload110`` (763.92, 515.97 um), the others join
signal nets. The first ``make signoff`` pass of run main3 judged the layout
without the GDS, so drc and lvs could not run there; the recorded pass
above had it.

The clock group report, the floorplan check on ``6_final.odb``, the scan
shift of ``6_final.v`` through all eight chains and the reset simulation
passed. Not run: the stricter antenna deck of the kit's notes.

``runs/main3_layout.png`` is the routed layout. ``runs/main3_placement.png``
and ``runs/main3_congestion.png`` show the placement density and a
congestion map of ``5_1_grt.odb``, that is after the repair at the global
route, from a sixty-round route that the picture script ran again on four
threads. That route has 216 overflows, 15 of them in the channels, so the
map is not the flow's first route, whose figures are in the table above.
