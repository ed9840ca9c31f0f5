Runs f1, main33 and rd27: a repair on a global route at the end of placement
==========================================================================

Run main32's global-route stage ended at -7.309 ns where its placement
had read +0.02 ns (``runs/main32.rst``). Runs main33 (revision A) and
rd27 (revision B) are the frozen RTL of commit c1b64a6 again, with the
placement stage ending in a repair on a global route.

Where run main32's time went
----------------------------

An own global route of run main32's placement (``3_place.odb``, the
flow's layer adjustments, ideal clocks, calibrated wire values of
``flow/layer_rc.tcl``) has no overflow after 30 rounds and reads
-6.77 ns, TNS -1,273 ns, where the placement estimate read +0.02 ns. Its
worst path, into ``u_bg_check.wb_data[13]``, loses 3.92 ns at one
``sg13g2_nor2_1`` at (1128, 730) um in the tag channel, whose load is a
gate at (1092, 507) um in channel 2: 260 um apart in a straight line, but
with the tag row and data way 2 between them, over which no layer runs
north to south, so the route goes round the rows. The placement estimate
takes the straight distance and sees nothing wrong with that driver.

An own map of run main32's global placement by register cones says the
same about the east band: 3,454 of its 7,468 logic cells there (x >
1,663 um) lie in cones from capture registers in the channels to the
response or store-buffer pass registers in the west band or the
background checker's write-back registers in channel 2, so their nets
run along the channels and back. Holding the channels to
60% instead of 50% (run a33, from synthesis, seven threads) moved 13,000
um2 of cells out of the east band but read -8.02 ns on a global route of
its placement with the router's own layer adjustments (run main32's
placement: -6.77 ns on such a route too), and was not kept.

Run f1: the repair on that route
--------------------------------

Run f1 is an own session on run main32's placement: the global route
above, then ``repair_design`` at the flow's margins and ``repair_timing
-setup`` (1,000 passes) with the route's parasitics, seven threads.

.. list-table:: run f1 (slow corner, func, ideal clocks, global-route parasitics)
   :header-rows: 1

   * - step
     - result
     - time
   * - global route, 30 rounds
     - no overflow, -6.77 ns
     - 209 s
   * - ``repair_design``
     - 358 slew and 349 capacitance misses, 524 buffers in 502 nets, 193 cells sized; -2.94 ns (990 endpoints)
     - 118 s
   * - ``repair_timing -setup``
     - -1.43 ns (645 endpoints), 292 buffers, 720 cells sized, 13 buffers removed
     - 420 s

The session then stopped at the end of the incremental route
(``GRT-0228``, a usage of 65535 on one edge).

The placement stage now ends with that repair (``flow/place_repair.tcl``,
``PLACE_GRT_REPAIR_PASSES``), ahead of its last legalization. The first
run of it, at eight threads, stopped the same way inside the setup repair
(``GRT-0229``) after the repair had removed 15 buffers, so the repair now
removes none, and a stop of the route inside it is logged (``FLW-0967``)
while the stage goes on with the cells changed so far.

Placement
---------

.. list-table:: placement stage (slow corner, func)
   :header-rows: 1

   * - run
     - on the global route, before and after the repair
     - placement estimate at the end
     - time
   * - main33 (A, eight threads)
     - -6.979 ns; 390 slew and 361 capacitance misses, 551 buffers; -1.467 ns
     - -0.20 ns, TNS -0.68 ns
     - 11.8 min
   * - rd27 (B, seven threads)
     - -6.936 ns; 425 slew and 355 capacitance misses, 609 buffers; -1.455 ns, after the route stopped inside the setup repair (``GRT-0232``, logged)
     - -0.15 ns, TNS -0.56 ns
     - 9.6 min

The tree stage
--------------

.. list-table:: tree stage, on the placement estimate with the calibrated values
   :header-rows: 1

   * - run
     - setup at the end
     - runs of single-load rebuffer cells taken out
     - time
   * - main32 (A, before the change)
     - -0.650 ns (307 endpoints)
     - 196 and 72 buffers
     - 14.5 min
   * - main33 (A)
     - -0.699 ns (219 endpoints)
     - 276, 78 and 4 buffers
     - 17.9 min
   * - rd27 (B)
     - -0.955 ns (261 endpoints)
     - 179, 82 and 42 buffers
     - 16.4 min

The runs that the tree stage took out were not read. On run main33's
placement, before the tree stage, there are only three such runs (61
cells), and each is a detour of a short connection: its ends lie 2 to 13
um apart and its cells zigzag over 125 to 413 um (own read of
``3_place.odb`` with ``flow/buffer_runs.tcl``).

An own global route of run main33's tree database (propagated clocks, the
flow's layer adjustments, 60 rounds) reads -4.20 ns, TNS -1,105 ns, with
27 overflows. Its worst groups start at the tag capture registers of ways
2 and 3 (``u_tag_array.capture_w23`` into ``u_bg_check.wb_data``,
``u_pipe.rsp_data`` and ``u_store_buffer.pass_data_q``, -4.11 to -3.50 ns)
and at ``u_pipe.stop_address`` (-4.20 ns into ``u_pipe.rsp_check``). The
two worst paths each lose most of their time on one net: a
``sg13g2_buf_4`` after ``u_tag_array.capture_w23[10]`` drives 0.889 pF
and its load sees 3.56 ns, a ``sg13g2_buf_16`` after
``u_pipe.stop_address[18]`` drives 0.831 pF and its load sees 2.28 ns.
On the worst path the launching register's clock arrives 0.46 ns after
the capturing one's.

The global-route stage
----------------------

.. list-table:: global-route stage (slow corner, func, from the logs)
   :header-rows: 1

   * - step
     - run main32 (A)
     - run main33 (A)
     - run rd27 (B)
   * - balance: registers before
     - 3.739 ns (3.243 to 5.000), 76 beyond 0.5 ns of the mean
     - 3.835 ns (3.127 to 5.819), 1,465 beyond
     - 3.394 ns (2.748 to 5.344), 537 beyond
   * - balance: registers after
     - 4.257 ns (3.760 to 4.603), none beyond, 16 cells
     - 5.410 ns (4.439 to 5.763), 78 beyond after three passes, 336 cells
     - 5.008 ns (4.138 to 5.409), 38 beyond after three passes, 197 cells
   * - SRAM clock lead after the balance
     - 1.664 ns
     - 1.944 ns
     - 1.855 ns
   * - first global route after the balance
     - 87 overflows
     - 29 overflows
     - 50 overflows (run rd26: 118)
   * - hold at load pins
     - 731 delay cells, 268 endpoints left for want of setup slack
     - 543 delay cells, 48 left
     - 474 delay cells, 40 left
   * - setup repair on the route
     - -6.393 to -5.410 ns
     - -6.309 to -4.736 ns (764 to 573 endpoints), 1,388 s
     - -9.603 to -7.619 ns (1,135 to 690 endpoints), 1,439 s
   * - after the last incremental route
     - -6.482 ns
     - -8.637 ns, 79 slew and 9 capacitance pins
     - -12.960 ns, 178 slew and 42 capacitance pins
   * - after the final slew and capacitance repair
     - -7.309 ns
     - -8.066 ns, 29 slew and 5 capacitance pins
     - not reached: the stage stopped in this repair (``RSZ-0074``: the route of ``u_tcm.g_capture[0].word_q[21]`` reaches 1 of its 2 pins)

So the repair at placement took the overflow of the first route after the
tree from 87 to 29, but not the setup miss of the stage: the stage began
its setup repair at about the same point as run main32 and ended 0.76 ns
worse. Between the end of its setup repair and the next reading, the
stage legalized the repair's cells (up to 139.9 um, 83,715 um in all),
routed the changed nets again, and its own hook took out 21 buffers in 3
runs of single-load rebuffer cells (41 buffers by the removal's own
count); the setup miss went from -4.736 to -8.637 ns over those three
steps, and which of them cost what was not read. Run rd27 did the same
at a larger scale: its legalization after the setup repair moved cells up
to 267.8 um (216,061 um in all), and the miss went from -7.619 to
-12.960 ns.

Run main33a: the detailed route, signed off without the repair rounds
----------------------------------------------------------------------

Run main33's detailed route ran on eleven threads (1 h 36 min) and ended
its nine rounds at 1,126 violations (47,807 after the first, 5,388 after
the fourth; run main32: 1,114). As with run main32a, it was taken to the
final database without the fill step's two repair rounds (run main33a,
3 minutes) and signed off with ``signoff run signoff/lsu.toml -D
run=main33a -j 11`` on commit bf6eae0, with the pending rows keyed by
run main32a's misses::

   SIGNOFF FAIL lsu (not signed off): 22 passed; failed: slack, clocks, record; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults

The kit's DRC deck reads 91 markers (M2.b 41, M4.b 19, M5.b 15, M4.e 6,
M2.a 4, M3.b 4, V4.b 2; run main32a: 93), and the record check fails on
setup, hold, cell area (771,440 um2), wire (4.661 m) and power
(80.4 mW) against run main29's recorded figures.

.. list-table:: run main33a against run main32a
   :header-rows: 1

   * - item
     - run main32a
     - run main33a
   * - setup, func, slow / typical
     - -3.772 ns (454 endpoints) / -0.077 ns
     - -4.623 ns (463, ``u_data_array.g_capture[4].word_q[17]`` into ``u_pipe.rsp_check[1]``) / -0.322 ns (4)
   * - hold, least
     - -0.123 ns fast, -0.042 ns typical
     - -1.148 ns slow, -0.765 ns typical, -0.536 ns fast, in both modes (``u_tag_array.din_q[37]`` into the scan input of ``u_tag_array.capture_w01[38]``; 37, 60 and 129 endpoints)
   * - clk port skew, slow / typical
     - 0.574 ns / met
     - 1.071 ns (24 of 2,179 port registers over, ``u_tag_array.write_q[0]`` at 4.245 ns against a mean of 5.316 ns) / 0.698 ns (2 over)
   * - slew and capacitance pins over, slow
     - 10 and 3
     - 18 (worst ``place22324/A``, 4.393 ns) and 4 (``place21843/X``, 902.2 fF)
   * - antenna nets
     - 236
     - 234
   * - routing check
     - 1,100 markers, 520 shorts in the wire trace
     - 1,120 markers (532 Metal5 shorts, 287 Metal4 shorts, 103 Metal2 shorts), 569 shorts in the wire trace
   * - LVS
     - 41 shorts
     - 29 shorts

The equivalence, bench, gatesim (24 of 24), mutants, coverage, constraint,
crossing, grid, macro, power and IR checks passed on it. The repair at
placement has not improved the routed layout: setup, hold and the port
skew are worse than on run main32a, and the hold and skew misses follow
the clock tree, whose registers the balance left 78 beyond 0.5 ns of the
mean.

Not done
--------

Neither revision is routed to a signed-off state. The setup loss after
the global-route stage's own setup repair (legalization, route of the
changed nets, removal of rebuffer runs) is the next thing to read, on the
stage's database before those steps, which neither run saved. Run rd27's
stop in its final repair (``RSZ-0074``) was not read further.
