Runs main35, main35a, rd29 and rd30: the global-route stage's repairs after its last route
==========================================================================================

All four start from the trees of runs main34 (revision A) and rd28
(revision B), the freeze of commit 44d8d72 (``runs/main34.rst``). The
trees were copied with their dates, and each run took up the flow at the
global-route stage with ``make -f flow/flow.mk orfs-do-5_1_grt``. Run
main34's placement came from the flow of commit 0c58159; the placement
hook's later change (commit 5a80f9d) acts only where a global route
inside it stops, which run main34's did not. A new checkout dates every
file anew, so a stage target such as ``flow-final`` on a copied tree
takes the stages before it again: one such start of run main35a
synthesized the RTL again (the netlist came out equal to run main34's,
byte for byte) and was stopped in the placement; the runs below use only
the ``do-`` targets after the tree.

Global-route stage (flow of commit f203324)
-------------------------------------------

The stage skips the flow's own repair (``SKIP_INCREMENTAL_REPAIR=1``) and
has no final slew and capacitance repair; after its last route it
repairs setup in two rounds and hold once, each followed by a
legalization that holds the cells that did not change.

.. list-table::
   :header-rows: 1

   * - step
     - run main35 (A, eight threads)
     - run rd29 (B, seven threads)
   * - first global route, overflow
     - 77
     - 496
   * - after the last incremental route
     - -3.698 ns, 14 slew and 7 capacitance pins
     - -4.551 ns, 46 slew and 5 capacitance pins
   * - setup round 1: repair, then legalization
     - -2.051 ns; a cell moved 121.7 um; -2.630 ns
     - -3.255 ns; a cell moved 322.1 um; -5.546 ns
   * - setup round 2
     - -2.613 ns (largest move 23.2 um)
     - -4.638 ns (largest move 281.6 um)
   * - hold at load pins, then the flow's hold repair
     - 551 delay cells; 4 hold buffers; 90 endpoints left under the 0.05 ns margin (38 without the setup slack for a cell)
     - 844 delay cells; the legalization after them failed (DPL-0036) and the stage stopped
   * - end of the stage
     - -2.613 ns setup, -0.133 ns hold, 5 slew and 6 capacitance pins; 1 h 32 min
     - none (2 h 1 min)

Run main34 had ended the same stage at -9.510 ns. Run main35's first
setup round equals run x36 (``runs/main34.rst``) to the picosecond, as the
same steps from the same tree should.

Commit 7e82e24 makes a failed held legalization run again with the held
cells within 10 um across and two rows of a changed cell freed, and then
with every cell free. Run rd31 takes revision B's stage again with it.

Run rd31: revision B's stage with the legalization's fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B's tree again (seven threads, flow of commit 7e82e24). Up to
the hold repair it repeated run rd29 step for step (-4.638 ns after the
setup rounds). The hold repair put 844 delay cells at load pins (389
endpoints left without the setup slack for one) and the flow's hold
repair 34 hold buffers (490 endpoints under the margin before it); the held legalization failed (DPL-0036), and the
second one, with 11,255 held cells near the changed ones freed, moved
cells up to 180.2 um. The stage ended at -7.437 ns of setup, -0.625 ns
of hold, 56 slew and 18 capacitance pins, in 2 h 2 min. Its detailed
route began with 74,533 violations after the first round, 52,708 after
the second and 50,943 after the third (run main35 at those rounds:
43,379, 23,901 and 23,103), and had not ended its fourth round 2 h after
it started, when this was recorded. No final database of revision B
exists.

Run rd30 (stopped)
~~~~~~~~~~~~~~~~~~

An experiment on revision B's tree with its own hook outside the tree: a
cell that the held legalization moved more than 20 um was sent back to
where its repair put it, the held cells within 20 um across and four rows
of it were freed, and the legalization ran again. Already at the first
legalization 515 antenna diodes moved more than 20 um. The first clock
balance then read registers from 2.976 to 6.735 ns (run rd29: 3.353 to
5.014 ns), and after its three passes 4,664 registers stayed beyond 0.5
ns of the mean (run rd29: 25). The run was stopped in the stage; the
cause was not read, and the hook is not in the flow.

Run main35: detailed route
--------------------------

Nine rounds on eight threads in 55 minutes: 43,379, 23,901, 23,103,
3,937, 1,288, 723, 575, 317 and 283 violations; 4.230 m of wire; 191
nets over the antenna ratio. Run main32a's route, of the previous freeze,
had ended its nine rounds at 1,114.

Run main35a: the route to the final database without the repair rounds
-----------------------------------------------------------------------

Run main35's detailed route, copied, taken through the fill step without
its repair rounds (``PRE_FILLCELL_TCL=``), the final report and the GDS
(``orfs-do-5_3_fillcell`` to ``orfs-do-gds``, four threads), and signed
off with ``signoff run signoff/lsu.toml -D run=main35a`` on commit
7e82e24 under the pending rows of run main32a: SIGNOFF FAIL, 22 checks
passed.

.. list-table:: run main35a against run main32a (previous freeze, the same kind of run)
   :header-rows: 1

   * - item
     - run main32a
     - run main35a
   * - setup, func, slow corner
     - -3.772 ns, 454 endpoints
     - -1.524 ns, 343 endpoints (u_data_array.g_capture[6].word_q[15] into u_pipe.rsp_check[4])
   * - setup, func, typical corner
     - -0.077 ns
     - +0.721 ns
   * - hold, worst corner
     - -0.123 ns (fast)
     - -0.184 ns (slow), 6 to 13 scan links a corner into tag capture registers
   * - clk port skew, slow corner
     - 0.574 ns
     - 0.399 ns (met; 0.286 typical, 0.225 fast)
   * - slew and capacitance pins, slow corner
     - 10 and 3
     - 2 and 6
   * - antenna nets
     - 236
     - 191
   * - routing markers
     - 1,100
     - 280 (Metal5 shorts 167, Metal4 shorts 91, all against a supply net; Metal2 spacing 12 and shorts 9; Via4 cut spacing 1)
   * - kit's DRC markers
     - 93
     - 6 (M2.b)
   * - LVS shorts
     - 41
     - 7, one of VDD with VSS at _26663_
   * - gatesim (synthesized and final netlists)
     - passed
     - passed, 24 of 24
   * - bench, equiv, rtl, structure, crossings, power, ir, macros
     - passed
     - passed

Cell area 766,914 um2 (with the macros, 80.0% of the core); 45,867 placed
cells; 79.4 mW on the bench's workload; IR drop 0.75%. The layout
picture is that of run main35, at the end of this record.

Run main35b: the route after the fill step's first repair round
----------------------------------------------------------------

``make flow-eco`` on run main35 (eight threads) wrote the route after the
step's first repair round as ``5_3_eco1.odb``, 2 h 5 min after it began.
That database, copied as the detailed route of run main35b, was taken
through the fill step without repair rounds, the final report and the
GDS, and signed off on commit e76553c under run main35a's pending rows:
SIGNOFF FAIL, 21 checks passed. The round's extraction read -1.13 ns at
the end of its setup repair; it put 57 hold cells at load pins, padded
163 registers with 164 useful-skew cells, and routed 774 nets again
(route 5,722 to 128 violations); its antenna steps left 188, 13 and 3
nets over the ratio.

.. list-table:: run main35b against run main35a
   :header-rows: 1

   * - item
     - run main35a
     - run main35b
   * - setup, func, slow corner
     - -1.524 ns, 343 endpoints
     - -1.714 ns, 305 endpoints (m_req_addr[14] into u_data_array.row_q[22]); typical -0.078 ns, 1 endpoint
   * - hold
     - -0.184 ns (slow)
     - met (+0.0002 ns)
   * - clk port skew, slow corner
     - 0.399 ns
     - 0.377 ns
   * - clock-pin slew, typical corner
     - 77 ps
     - 197.76 ps at u_bg_check.wb_data[2]/CLK, 2 pins over 150 ps
   * - slew and capacitance pins, slow corner
     - 2 and 6
     - 1 and 4
   * - antenna nets
     - 191
     - 1 (u_store_buffer.pass_words_q[0], Metal4, 243.94)
   * - routing markers
     - 280
     - 84 (Metal4 shorts 68, all against a supply net; Metal5 shorts 16); 2 signal nets open
   * - kit's DRC markers
     - 6
     - 0
   * - LVS
     - 7 shorts
     - 1 short (VDD with VSS at _26663_, also in run main35a), 2 opens
   * - parasitics
     - passed
     - 2 nets with partial parasitics (the 2 open nets)

The two open nets are ``clock_pad_net31584`` and ``clock_pad_net31658``,
each between two of the round's useful-skew cells, open on Metal1 at the
second cell's input; the router's markers do not name them. Cell area
773,709 um2; 80.4 mW; IR drop 0.75%. 
Run main35: the fill step's two repair rounds, and sign-off
-----------------------------------------------------------

The fill step of ``make flow-eco`` took 2 h 54 min on eight threads. Its
second round put 6 hold cells at load pins, padded 24 registers with 18
useful-skew cells, routed 185 nets again (40 of them in router markers),
and its antenna step left no net over the ratio; 41 signal nets stayed in
router markers. The final report and the GDS followed (``orfs-do-finish``,
``orfs-do-gds``), and ``signoff run signoff/lsu.toml -D run=main35`` on
commit 5504c70, under run main35b's pending rows: SIGNOFF FAIL, 21
checks passed; antenna and drc failed only on pending rows under which
nothing failed any more.

.. list-table:: run main35 against run main35b
   :header-rows: 1

   * - item
     - run main35b (first round)
     - run main35 (both rounds)
   * - setup, func, slow corner
     - -1.714 ns, 305 endpoints
     - -1.910 ns, 405 endpoints (u_tag_array.capture_w23[5] into u_bg_check.wb_data[3]); typical -0.109 ns, 1 endpoint
   * - hold
     - +0.0002 ns
     - +0.040 ns
   * - clk port skew, slow corner
     - 0.377 ns
     - 0.388 ns
   * - clock-pin slew, typical corner
     - 197.76 ps, 2 pins
     - 197.54 ps, the same 2 pins
   * - slew and capacitance pins, slow corner
     - 1 and 4
     - 1 and 4
   * - antenna nets
     - 1
     - 0
   * - routing markers
     - 84; 2 nets open
     - 78 (Metal4 shorts 59, all against a supply net; Metal5 shorts 19); the same 2 nets open
   * - kit's DRC markers
     - 0
     - 0
   * - LVS
     - 1 short, 2 opens
     - the same short and opens
   * - recovery and removal
     - met (least +2.218 and +0.091 ns)
     - met (least +2.211 and +0.091 ns)

Cell area 774,616 um2; 4.227 m of wire; 80.5 mW; IR drop 0.75%. The
layout picture is ``runs/main35_layout.png``. The pending rows now carry
run main35's figures, each keyed by the item that misses.
