Runs main32 and rd26: the frozen RTL of commit c1b64a6 from synthesis
=====================================================================

The RTL freeze moved to commit c1b64a6: the SRAM pin registers of the
TCM and of the data and tag arrays take no asynchronous reset, and the
reset synchronizers' test-mode multiplexers are kit cells. Run main32 is
revision A and run rd26 revision B, both the flow of that commit from
synthesis in new folders, seven threads each pinned to seven cores.

The freeze and the outline
--------------------------

With the pin registers cleared synchronously, the ``clk`` reset became
data for 46 registers, and synthesis folded the synchronizer's test-mode
multiplexer into the logic that reads it (a NOR, two NAND, an inverter and
two buffers). The tree stage of the first attempt then stopped, since the
reset tree step finds its root after the multiplexer::

   [ERROR FLW-0985] no test-mode multiplexer after u_clk_reset.stage2$_DFF_PN0_

That netlist had measured 562,798 um2 at the floorplan, 535 um2 and 136
cells over the earlier freeze; where synthesis spent them was not read.
With the
multiplexers as kit cells (``sg13g2_mux2_1`` in ``lsu_reset_sync``) the
netlist measures 562,295 um2 in 31,708 cells. The earlier freeze's RTL,
synthesized again with the same flow (run k8), measures 562,263 um2 in
31,697 cells, as run k7 did. The 32 um2 move the derived core width by
0.06 um, under a site, so both outlines stay.

.. list-table:: cell area at the floorplan, standard cells only (own read of ``2_1_floorplan.odb``)
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
   * - earlier freeze, commit 951441a (run k8)
     - 31,697
     - 562,263
   * - pin registers cleared synchronously, multiplexer left to synthesis (first attempt of run main32)
     - 31,833
     - 562,798
   * - frozen, commit c1b64a6 (run main32)
     - 31,708
     - 562,295

Revision A: run main32
----------------------

Placement ends at +0.02 ns (TNS 0) after detailed placement, with 53 of
6,055 tie cells moved to their loads. The tree stage's three repairs end
at -0.802, -0.649 and -0.650 ns on the placement estimate (307 endpoints,
worst ``u_data_array.write_q[4]``), taking out 196 and 72 rebuffer cells
in runs between them (run main29: -1.36 ns). The SRAM branch leads by
1.258 ns after one delay cell.

The balance on the global route started from registers at 3.739 ns
(3.243 to 5.000 ns, 76 beyond 0.5 ns of the mean), and its first pass
brought every register within 0.5 ns of the mean with 13 delay cells
(4.257 ns, 3.760 to 4.603 ns). The flow then went on padding towards
the 98th percentile, and its second and third passes put 94 and 78
registers beyond 0.5 ns again (4.584 ns, 4.012 to 5.045 ns) with 306 more
cells. The balance now ends at the first pass that leaves none beyond
(commit e5ea674), and run main32's global-route stage was started again
from its tree database with it: 16 delay cells in all, the SRAM branch
padded by 3 cells to a lead of 1.664 ns.

.. list-table:: the global-route stage of run main32 (seven threads, 1 h 38 min, from its log)
   :header-rows: 1

   * - step
     - figure
   * - first global route after the balance
     - 87 overflows (Metal4 78), in channel 1 and the tag channel between x = 650 and 1,650 um
   * - hold at load pins
     - 827 endpoints under 0.05 ns, 731 delay cells in four rounds, 268 endpoints left for want of setup slack
   * - setup repair
     - -6.393 to -5.410 ns (889 to 561 endpoints, worst ``u_bg_check.wb_data[14]``), 207 buffers, 478 cells sized
   * - hold repair
     - 71 hold buffers
   * - after the last incremental route
     - -6.482 ns, 20 slew and 3 capacitance pins
   * - after the final slew and capacitance repair
     - -7.309 ns, 31 slew and 3 capacitance pins; 373 congested places in the last congestion report

Run main29 ended the same stage at -2.13 ns with no overflow. An own
global route of the stage's database (``5_1_grt.odb``, four threads,
calibrated wire parasitics) reads -5.23 ns, TNS -898 ns, and the failing
endpoints group as follows:

.. list-table:: worst setup groups on an own global route of run main32's global-route database (slow corner, func)
   :header-rows: 1

   * - start -> end
     - worst (ns)
     - endpoints
   * - ``u_pipe.stop_address`` -> ``u_pipe.rsp_data``
     - -5.23
     - 57
   * - ``u_pipe.stop_address`` -> ``u_store_buffer.pass_data_q``
     - -4.12
     - 60
   * - ``u_data_array.g_capture.word_q`` -> ``u_pipe.rsp_check``
     - -4.04
     - 3
   * - ``u_pipe.stop_address`` -> ``u_pipe.rsp_check``
     - -3.55
     - 8
   * - ``u_tag_array.capture_w01`` -> ``u_bg_check.wb_data``
     - -3.46
     - 18
   * - ``u_axi_master.beat_valid`` -> ``u_data_array.din_q``
     - -2.50
     - 135

Three paths read on placement parasitics (the worst into
``u_pipe.rsp_data``, the worst from ``u_pipe.stop_address`` into it, and
the worst into ``u_bg_check.wb_data``) show where the time goes:
the hit and check logic sits in the east band, far from both its sources
(capture registers in the channels, the tag array's expected tags at
x = 400 um) and its loads in the west band. The path into
``u_pipe.rsp_data[59]`` runs from ``u_tag_array.expected[23]`` at
(401, 915) um through the tag channel to x = 1,520 um, through the east
band down to y = 556 um and back through a buffer tree of the way select
that reaches (1687, 147) um before it ends at (376, 605) um: 12.7 ns of
arrival against a 7.5 ns cycle on the placement estimate. The path from
``u_pipe.stop_address[29]`` at (582, 994) um compares in the tag channel
up to x = 802 um, jumps 930 um to the same decode gates in the east band
at x = 1,735 to 1,812 um and takes the same buffer tree west, 12.2 ns of
arrival. Both pass an ``sg13g2_or4_1`` at (1753, 594) um whose output
feeds the response bits in the west band through buffers at (1373, 654)
and (1687, 147) um. The background
checker's write-back path does the same between the data channels and
the east band (``u_data_array.g_capture[6].word_q[6]`` at (500, 457) um
to the syndrome at x = 1,675 um and back to ``u_bg_check.wb_data[14]`` at
(1002, 476) um).

.. image:: main32_placement.png
   :alt: placement density of run main32's global-route database (make flow-picture)

Revision B: run rd26
--------------------

Run rd26 places at +0.01 ns (82 tie cells moved) and ends its tree
stage at -1.170 ns (253 endpoints, worst ``u_pipe.rsp_check[1]``). Its
balance, with the three passes of the flow before commit e5ea674, started
from registers at 3.582 ns (3.134 to 4.559 ns, 153 beyond 0.5 ns of the
mean), and its first pass overshot: with a target of 4.155 ns and 48 delay
cells the registers came out at 3.544 to 5.483 ns, 1,723 of them beyond.
The two passes after it ended at 5.327 ns (4.724 to 5.883 ns, 85 beyond).
Why the first pass put registers 1.3 ns past its target was not read. The
first global route overflowed 118 times (Metal4 107; run rd25: 370), and
the hold step at load pins left 572 of 1,105 endpoints for want of setup
slack. The run was stopped in the stage's setup repair to free the cores
for run main32's detailed route.

Run main32a: the detailed route, signed off without the repair rounds
------------------------------------------------------------------------

Run main32's detailed route ran on eleven threads (1 h 17 min) and ended
its nine rounds at 1,114 violations (47,328 after the first; run main29:
212). Since the fill step's two repair rounds take about four hours, the
route was taken to the final database and the GDS without them (run
main32a, ``PRE_FILLCELL_TCL`` empty, 3 minutes) and signed off, so that
the frozen RTL's layout has one full sign-off with its item names:
``signoff run signoff/lsu.toml -D run=main32a -j 11`` on commit 9c49f42
with the pending rows of run main29::

   SIGNOFF FAIL lsu (not signed off): 22 passed; failed: routing, drc, lvs, record; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table:: run main32a against the recorded run main29 (earlier freeze, both repair rounds)
   :header-rows: 1

   * - item
     - run main29
     - run main32a
   * - setup, func, slow / typical / fast
     - -0.886 ns (282 endpoints) / +1.013 / +1.882
     - -3.772 ns (454, ``u_data_array.g_capture[4].word_q[16]`` into ``u_pipe.rsp_check[5]``) / -0.077 / +1.468
   * - hold, least
     - +0.012 ns
     - -0.123 ns fast and -0.042 ns typical in both modes (54 and 6 scan links into capture registers)
   * - recovery and removal
     - not in the record
     - met at every corner in both modes: recovery +2.576 ns, removal +0.136 ns (shift, fast) at the least
   * - clk port skew, slow / typical / fast
     - 0.599 / 0.428 / 0.334 ns
     - 0.574 / 0.443 / 0.349 ns (``u_tcm.g_capture[3].word_q[38]``, 20 of 2,179 over at slow)
   * - slew and capacitance pins over, slow
     - 1 and 1
     - 10 and 3 (``u_bg_check.wb_data[16]`` drives 808.8 fF against 600)
   * - antenna nets
     - 1
     - 236
   * - routing check, DRC deck, LVS
     - clean
     - 1,100 markers in the routing check's rules (542 Metal5 shorts, 528 of them between signal nets; 256 Metal4 shorts, 247 of them against supply straps; 128 Metal2 shorts, 123 of them in the west band), 520 shorts in the wire trace, 93 DRC markers, 41 LVS shorts
   * - IR drop, VDD / VSS
     - 0.51 / 0.69%
     - 0.61 / 0.63%
   * - power, wire, cell area
     - 78.5 mW, 4.099 m, 743,860 um2
     - 78.5 mW, 4.599 m, 766,540 um2

The equivalence, bench, gatesim (24 of 24 on the final netlist), mutants,
coverage, constraint, crossing, grid, macro and IR checks pass on it. The
routing, DRC, LVS, hold and antenna misses are the kind that the repair
rounds exist for. The setup miss is not: it is 2.9 ns worse than run
main29's route before its rounds (-0.79 ns) and follows the global-route
stage's paths above.

The pending rows are now keyed by the items that miss on run main32a,
one row each with its figure, and ``signoff run ... -D run=main32a --only
slack,clocks,electrical,antenna,routing,drc,lvs`` with them reads::

   SIGNOFF PARTIAL lsu (not signed off): 0 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not run: ...

so each row covers a miss and every miss of those checks has its row. The
record check fails on run main32a, since ``runs/signoff.csv`` holds run
main29's figures (setup, wire length and cell area moved beyond their
bounds), and it has no row.

Not done
--------

Neither revision of the frozen RTL is signed off, run main32's fill step
with its two repair rounds has not run, and the recorded sign-off stays
run main29's. The balance's overshoot on revision B, the placement of the
hit and check logic that sets run main32's setup paths, and its overflow
against run main29's none are open.
