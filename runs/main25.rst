Runs main25 to main27: the repair round on the route loaded afresh, and the global route's layers
===================================================================================================

Run eft1 (``runs/main24.rst``) showed that the repair round converges on
a route loaded afresh with its parasitics read from another session's
extraction. Commit c794063 makes that the flow: the route step ends with
the detailed route, and the fill step (``flow/pre_fillcell.tcl``) extracts
the saved route in an openroad session of its own
(``flow/eco_extract.tcl``), reads the SPEF for each corner and runs the
round, with up to three antenna rounds.

Run main25: run main22's detailed route through the new round
-------------------------------------------------------------------

Run main25 is run main22's detailed route as it stood before its own
repair round (``5_2_route_drt.odb``, flow of commit a1d7dd2 up to there),
taken through the fill step of commit c794063 on eight threads, then the
final report and the GDS. Its marker report is run main22's report of the
router's fifteenth round (11 markers).

.. list-table:: the repair round of run main25 (from its log)
   :header-rows: 1

   * - step
     - figure
   * - parasitics read back
     - setup -1.15 ns, hold -0.02 ns
   * - hold cells at load pins
     - 9
   * - nets routed again
     - 685 (10 of them in router markers)
   * - detailed route of those nets
     - 2,873 violations at 70% of its first round, 2 after its last
   * - nets over the antenna ratio
     - 227
   * - antenna round 0
     - 404 diodes; the route went 15,390, 1,810, 1,409, 249, 79, 17, 13 ... 5; 7 nets left
   * - antenna round 1
     - 11 diodes; 8 router violations; 0 nets left
   * - after the round
     - 5 signal nets in router markers, 0 nets over the antenna ratio
   * - time
     - 54 min for the fill step (extraction, round, fill), 4 min for the final report and GDS

Sign-off, ``signoff run signoff/lsu.toml -D run=main25`` on commit
c794063 with the pending rows of run main21: SIGNOFF FAIL, 24 checks
passed; antenna and clocks failed only because their pending rows had
nothing left to cover, record on the figures that moved; routing, lvs and
slack open.

.. list-table:: run main25 against the recorded run main21
   :header-rows: 1

   * - class
     - run main21
     - run main25
   * - setup, func, slow / typical / fast
     - -1.33 ns (421 endpoints) / +0.50 / +1.56
     - -1.96 ns (315 endpoints, ``u_data_array.g_capture[1].word_q[1]`` into ``u_bg_check.wb_data[20]``) / +0.57 / +1.60
   * - hold, slow / typical / fast
     - met / met / -0.022 ns
     - +0.040 / -0.042 ns (3 endpoints) / -0.106 ns (21 endpoints), both modes; scan links from ``u_data_array.din_q`` into ``u_data_array.g_capture[1].word_q``
   * - routing check
     - 7 violations
     - 3 (two Metal4 shorts of VDD with net17231 at 1510.6, 208.3 um; one Metal5 short of net17053 with net17128 at 578.3, 447.3 um)
   * - LVS shorts
     - 4
     - 2 (the same two)
   * - antenna nets over the ratio
     - 8
     - 0
   * - clk port skew, slow
     - 0.820 ns
     - 0.411 ns
   * - IR drop, VDD / VSS
     - 0.51 / 0.54%
     - 0.60 / 0.56%
   * - power
     - 76.4 mW
     - 77.5 mW
   * - wire length
     - 4.082 m
     - 4.181 m

The floorplan check, the scan shift simulation and the clock group report
with its bad inputs pass on run main25's final database.

Setup and hold both come from one clock net. The first antenna round put
diodes on tree net ``clknet_3_7_1_clk`` (``clkbuf_3_7_1_clk`` at 959.5,
517.9 um, driving two pads at 1324.3, 1013.0 um and 1391.0, 506.5 um,
across the SRAM rows), and the route of the net's new pins took it from
0.344 pF (run main22's final SPEF) to 0.414 pF. At the fast corner the
wire to ``clock_pad24635`` now takes 0.58 ns, so the capture flops of
data way 1 below it are clocked later: their paths out
(``u_data_array.g_capture[1].word_q`` into ``u_bg_check.wb_data``) set the
worst setup path, and the scan links into them miss hold. The round had
timed everything on the route before its antenna rounds. The flow now
runs a second round on the first one's result, extracted again (next
section).

The global route's layer adjustments (runs main26 and main27, stopped)
-----------------------------------------------------------------------

Run main24's detailed route spent its rounds on Metal2 shorts and spacing
in the west band, where its cells fill 90 to 96% of each 100 um tile (94
to 96% at x 0 to 200 um, y 700 to 1000 um; run main22, whose route
converged, 89 to 92%, with 239 hold cells there against run main24's
516). Its report after its sixth round holds 1,485 violations, 1,365 of
them west of x = 400 um (run main22: 83, none there).

Global-route layer adjustments of 0.65 on Metal2 and 0.5 on Metal3 are
known to halve the detailed route elsewhere on this kit. They were tried
on run main24's tree through the global-route stage, three threads each:

- Given as the flow's ``FASTROUTE_TCL``, they did not reach the route: the
  floorplan step sources that file and the database keeps its
  adjustments, so the stage's route had run main24's resources exactly
  (Metal2 268,933, 46.9% used). The run was stopped and the adjustments
  set again at the start of the global-route stage.
- Metal2 at 0.65 (run main26): the balance's own global route put the
  latest register at 4.933 ns (run main24: 4.182 ns), its first pass then
  targeted 4.483 ns and left 625 registers beyond 0.5 ns of the mean, and
  the second 26. Stopped in the balance.
- Metal2 at 0.65 and Metal3 at 0.5 (run main27): the balance ended with
  416 delay cells (run main24: 257), a register mean of 4.176 ns (3.938)
  and an SRAM lead of 1.910 ns, and the stage's first global route was
  still in its rounds against overflow after 31 of them. Stopped there.

Both change the tree's routes as much as the signal routes, and neither
is kept. Revision B's run rd23 (run rd18's tree with the second set) was
stopped before its global route for the same reason.

Run main29: the flow of commit fcddaae from synthesis
------------------------------------------------------

Run main29 is the first run of the current flow from synthesis, in a new
folder (``make flow-grt FLOW_RUN=main29``, three threads pinned to three
cores, then ``make -f flow/flow.mk orfs-do-5_2_route`` and the later
steps on eight). Synthesis to the end of the global-route stage took 58
minutes (global placement 3 min, tree 14 min, global-route stage 33 min).

.. list-table:: run main29 against run main24 (run main21's tree, global-route stage of commit 1c098b3)
   :header-rows: 1

   * - figure
     - run main24
     - run main29
   * - setup after detailed placement, slow
     - (run main17's placement)
     - -0.47 ns
   * - register arrivals on the balance's global route, before and after
     - 2.791 to 4.182 ns (244 beyond 0.5 ns of the mean); 3.557 to 4.126 ns (0)
     - 2.951 to 4.591 ns (171 beyond); 3.831 to 4.425 ns (0)
   * - balance cells, SRAM lead after
     - 257, 1.547 ns
     - 354, 1.703 ns
   * - first global route of the stage
     - no overflow
     - no overflow
   * - hold cells of the stage's hold step, and of the flow's repair
     - 643 and 1
     - 297 and 2
   * - setup repair on the global route (end of its iterations)
     - -1.55 ns
     - -1.77 ns (571 endpoints)
   * - single-load rebuffer runs removed
     - 21 buffers in 4 runs
     - 63 buffers in 8 runs
   * - after the last incremental route, after the final repair
     - -2.75 ns
     - -3.90 ns (14 slew, 5 capacitance violations), -2.13 ns (3 slew)
   * - cell area in the west band, x 0 to 200 um, y 700 to 1000 um (share of each 100 um tile)
     - 94 to 96%
     - 91 to 93%

Its detailed route on eight threads, which now stops after its ninth
round (iterations 0 to 8), against run main24's on the same thread count:

.. list-table:: router violations after each round
   :header-rows: 1

   * - round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - run main24
     - 43,905
     - 26,583
     - 25,061
     - 5,057
     - 2,256
     - 1,485
     - 1,098
     - 944
     - 853
   * - run main29
     - 38,430
     - 23,207
     - 22,622
     - 3,143
     - 1,099
     - 484
     - 369
     - 261
     - 212

The first repair round read -0.79 ns of setup and -0.07 ns of hold on the
extracted route, put in 66 hold cells, sized setup, padded 54 of the 81
registers still missing setup with 76 cells (18 of them held by the
window above the register mean of 3.776 ns), put 1 more hold cell in,
and routed 645 nets again (59 of them in router markers). Its route went
4,058, 798, 723, 228, 180, 154, 144, 135, 134 over its first nine rounds:
the step's leftovers clear more slowly than the round's own nets.

Its first antenna round found 223 nets over the ratio and put 374 diodes
in; the route after them went 15,003, 2,221, 1,971, 526, 333, 300, 296
over its first seven rounds. The run was stopped there, in the first
round's antenna step, at the end of the working session: run main29 has
no second round, final route or sign-off figures yet. Its detailed route
(``5_2_route.odb``) is saved, and the fill step can be taken up from it
(``make flow-eco FLOW_RUN=main29``).

Revision B from synthesis (run rd24, stopped)
---------------------------------------------

Run rd24 is the same flow from synthesis at revision B's core width
(1716.96 um), on three threads. Detailed placement ends at -0.08 ns. The
balance starts from register arrivals of 2.745 to 5.085 ns on its global
route (721 beyond 0.5 ns of the mean) and ends its three passes at 3.948
to 4.852 ns with 63 registers still beyond, 295 cells in all, SRAM lead
1.825 ns. The stage's first global route overflows 74 times (Metal4 67,
Metal5 5, Metal3 2; run rd22: 67). Its hold step put 609 delay cells in
and left 52 endpoints for want of setup slack, and its setup repair began
on 1,125 endpoints and stood at -4.44 ns after 830 iterations, when the
run was stopped to end the session. Revision B's late registers, its
overflow at the SRAM row edges and its setup on the global route are
where it stands; it has still not been routed.
