Runs main34 and rd28: the freeze of commit 44d8d72
==================================================

The RTL of commit c1b64a6 could still write a TCM word that no store
named. Its TCM pin registers took no asynchronous reset, but the row and
word registers beside them loaded the drain's address and data through
the store buffer's head registers, which ``rst_n`` cleared at once. With
``rst_n`` a little before the edge that loads a drain, and the pin
registers' own inputs settling later than the row and word registers',
the pin registers loaded the write while the row and word registers
loaded row 0 and zero data. Both SRAMs of the half then wrote a zero
codeword at row 0, which a later load returned without an error.

Fix
---

Every flop whose output reaches the TCM's pin, row or word registers
within a cycle now clears at the ``clk`` edge (commit 078fdf0), so nothing
that feeds a TCM write moves between edges: the store buffer's head
registers, the lockstep mismatch flag, the pipeline's hold, stop and
replay queue flags, the miss unit's state, the injection target flags and
the TCM's injection flags. ``accept`` reads a copy of ``m_req_ready`` that
clears at the edge; the port still drops at once. The injection word mask
lost its reset. Commit 44d8d72 disables the RTL's assertions while
``rst_n`` is low, because at the reset's first edge the miss unit can
still be busy with an older set whose held entries are already gone
(``older_in_miss`` stopped the reset run). Synthesis ignores assertions,
so runs main34 and rd28, synthesized from commit 078fdf0, carry the
netlist of the freeze.

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL of commit c1b64a6
     - commit 44d8d72
   * - ``make tcm-resets`` (flops with an asynchronous reset one level behind the TCM pin registers)
     - 17, fails
     - 1 (``u_clk_reset.stage2``), passes
   * - ``reset`` run, bench built with ``LSU_TCM_PIN_SKEW=0.3``
     - fails in 4 of 6 new rounds (Verilator build outside signoff)
     - passes (signoff bench, S written in 3 rounds, dropped in 3)
   * - bench, twelve runs (signoff)
     - 12 of 12 without the new rounds
     - 12 of 12; 1.0667 GB/s back to back, 0.8002 GB/s mixed
   * - mutants (signoff)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage (signoff)
     - 99.38% lines, 99.10% branches
     - 99.39% lines, 99.11% branches
   * - ``make reset-sim``
     - 17 controls known
     - 17 controls known

A failing round on the RTL of commit c1b64a6::

  BENCH FAIL reset_before_drain 0 at 200005b0, 0.250 ns before edge 5:
  TCM doubleword at 20000000 read 0000000000000000 m_rsp_err 0, expected cfa1969dda3ae3d7

Rounds whose lead is longer than the 0.3 ns skew (two of six) cannot show
the fault, and the netlist runs have no skew at all.

Area
----

At the floorplan the netlist has 561,454 um2 of standard cells, 841 um2
less than the frozen RTL of commit c1b64a6 (runs main34 and main33, design
area 1,439,837 against 1,440,678 um2). The outline stays (``doc/plan.rst``,
RTL freeze), at 46.97%.

Runs
----

Both are from synthesis. Run main34 is revision A on eight threads
(cores 0 to 7) with the flow of commit 0c58159, whose global-route stage
ends with a setup repair after its final slew and capacitance repair. Run
rd28 is revision B at the 1716.96 um core on seven threads (cores 8 to
14). It first stopped in the placement's repair on a global route, inside
``repair_design``, with ``GRT-0232`` (congestion too high on an
incremental route), and was started again from synthesis with the flow of
commit 5a80f9d, whose incremental route there keeps
``-allow_congestion`` and whose repair logs a stop instead of ending the
stage.

Run main34: revision A to the end of the global-route stage
--------------------------------------------------------------

Placement read -0.23 ns (TNS -0.38 ns) on the placement estimate and
-1.130 ns on its own global route after the repair there (-4.472 ns
before it); run main33 read -0.20 ns and -1.467 ns. The tree stage's
report read -2.52 ns (run main33: -3.01 ns).

.. list-table:: global-route stage, slow corner, func, global-route parasitics
   :header-rows: 1

   * - step
     - run main33 (previous freeze)
     - run main34
   * - first global route after the tree
     - 29 overflows
     - 70 overflows (64 on Metal4)
   * - clock balance, registers before
     - 3.835 ns (3.127 to 5.819), 1,465 beyond 0.5 ns of the mean
     - 3.326 ns (2.681 to 4.717), 862 beyond
   * - clock balance, after
     - 5.410 ns (4.439 to 5.763), 78 beyond, 336 cells, SRAM lead 1.944 ns
     - 4.418 ns (3.834 to 4.621), 1 beyond, 116 cells, SRAM lead 1.760 ns
   * - hold at loads
     - 543 cells, 48 endpoints left
     - 591 cells, 4 endpoints left
   * - the flow's setup repair
     - -6.309 to -4.736 ns (1,388 s)
     - -3.297 to -3.198 ns (1,208 s), 157 buffers, 384 cells sized
   * - legalization after it, reroute, rebuffer runs
     - -8.637 ns (displacement up to 139.9 um, 83,715 um in all)
     - -6.410 ns (up to 193.3 um, 99,195 um in all; 25 and 12 buffers removed)
   * - final slew and capacitance repair, legalization
     - -8.066 ns
     - -10.500 ns (190 slew and 34 capacitance misses, 108 buffers; up to 151.3 um)
   * - setup repair after it (new in commit 0c58159)
     - not run
     - -9.510 ns, 22 slew and 15 capacitance violations

The balance now starts from a narrower spread and leaves one register
beyond 0.5 ns, and the stage's first setup repair starts 3 ns better
than in run main33. The loss comes after it, at the two legalizations:
the one after the flow's setup repair legalizes 45,550 cells with a
mean displacement of 2.2 um, and the one after the final slew and
capacitance repair moves cells up to 151 um. The setup repair added
after them recovers 1 ns. At -9.5 ns the run was not routed.

Runs x34 to x36: holding unchanged cells at each legalization
--------------------------------------------------------------

Runs x34, x35 and x36 rerun run main34's global-route stage from its
tree, with its flow, on four threads each, with every legalization of the
stage (the flow's and the hooks') holding the cells that have not changed
since the one before LOCKED, so that only new and resized cells move. Run
x35 also leaves out the final slew and capacitance repair, and run x36
also the flow's own repair in the stage (``SKIP_INCREMENTAL_REPAIR=1``),
so that its only setup repair is the one after the final repair. The hold
is an own ``PRE_GLOBAL_ROUTE_TCL`` around the project's; the runs differ
from run main34 from the first legalization on (the balance took 383
delay cells, 77 overflows at the first route).

.. list-table:: the same stage with unchanged cells held (slow corner, func)
   :header-rows: 1

   * - step
     - run main34
     - run x34
     - run x36
   * - start of the flow's setup repair
     - -3.297 ns
     - -2.476 ns
     - not run
   * - end of it
     - -3.198 ns
     - -5.310 ns
     - not run
   * - after legalization, reroute and rebuffer runs
     - -6.410 ns
     - -5.637 ns, 3 slew and 1 capacitance violations
     - -3.698 ns
   * - after the final slew and capacitance repair
     - -10.500 ns
     - -2.423 ns, none left
     - not run
   * - end of the stage
     - -9.510 ns
     - -7.078 ns (last setup repair to -1.555 ns, then a new cell moved 177 um)
     - -2.630 ns (last setup repair to -2.051 ns), 5 slew and 6 capacitance violations

The flow's own setup repair, which optimizes total slack
(``-repair_tns 100``), ended worse than it started in run x34, and gained
0.1 ns in run main34. Held cells turn the two legalizations after it
from the largest losses of the stage into small ones, but they leave the
new cells fewer places: the legalization after the last setup repair
moved one 177 um (3,855 um in all) and took run x34 from -1.555 to
-7.078 ns. Run x36, which legalizes only once after its one setup repair
(up to 121.7 um), ended at -2.630 ns and took 67 minutes against run
x34's 118. Commit 9f468f0 takes the hold into the flow; run x36's
settings have not run from synthesis and are the next run's to try.
Run x35, without the final slew and capacitance repair, read -5.637 ns
before its last setup repair and ended the stage at -3.255 ns.

Run rd28: revision B to the end of the global-route stage
-------------------------------------------------------------

Placement read -0.28 ns on the estimate and -1.462 ns on its own global
route after the repair there (-4.808 ns before it), with no stop in that
repair. The tree stage's report read -1.99 ns. The stage itself did not
hold: 716 overflows at the first global route (run rd27: 50), the
balance from 3.920 ns (3.389 to 5.390, 254 beyond) to 5.128 ns (4.544 to
5.387, 1 beyond) with 173 cells, 135 hold endpoints left for want of
setup slack, the flow's setup repair from -5.064 to -3.369 ns (2,157 s),
then a legalization that moved cells up to 490 um (396,742 um in all)
and -23.761 ns with 295 slew and 73 capacitance violations after the
reroute. Both later repairs stopped on a net routed to one of its pins
(``RSZ-0074``, logged as FLW-0903 and FLW-0904), and the stage ended at
-10.947 ns. It was not routed.

Not run
-------

Neither revision was routed, so no layout of this freeze has been
signed off and the pending rows keep run main32a's figures. The netlist
runs of the bench (gatesim) have not run on a netlist of this freeze.
Run x34's hold has not been run from synthesis, nor on revision B.
