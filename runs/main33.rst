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
