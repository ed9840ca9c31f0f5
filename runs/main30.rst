Runs main29, main29a, rd25, main30 and main31: the repair rounds' end, the record, and runs of rebuffer cells in the tree stage
===============================================================================================================================

Run main29 is the first run of the flow of commit fcddaae from synthesis
(``runs/main25.rst``); it was stopped in its first repair round and taken
up again from its saved detailed route (``5_2_route.odb``) with the same
step (``make flow-eco``, eight threads pinned to eight cores). Run main29a
is that run's route after its first repair round only, taken to the final
database and the GDS while run main29's second round still ran, so that a
sign-off of the flow's route could be read within the working session.
Runs rd25 and main30 rerun the tree stage and the global-route stage with
commit bfc8720.

Run main29: the first repair round to its end
---------------------------------------------

The round on the extracted route read -0.79 ns of setup and -0.07 ns of
hold, put in 57, 6 and 3 hold cells in its hold step, sized setup,
padded 54 of the 81 registers still missing setup with 76 cells (18 held
by the window above the register mean of 3.776 ns), put 1 more hold cell
in and routed 603 nets again (15 of them in router markers). Its three
antenna rounds:

.. list-table:: run main29's first repair round, router violations after each of the sixteen rounds of each route (from its log)
   :header-rows: 1

   * - route
     - nets over the antenna ratio after it
     - router violations
   * - the round's reroute of 603 nets
     - 223
     - 3,786, 754, 685, 185, 155 ... 42, 33
   * - antenna round 0
     - 20
     - 14,999, 2,258, 1,890, 487, 335, 249, 233, 227, 223, 182, 148, 95, 58, 58, 54, 54
   * - antenna round 1
     - 1
     - 2,478, 522, 435, 194, 130 ... 65, 64, 64
   * - antenna round 2
     - 1
     - 412, 227, 192, 165, 146 ... 86, 78, 71

The round ended with 20 signal nets in router markers and 1 net over the
antenna ratio, after 2 h 40 min, most of it in the antenna rounds' routes:
the route after the first antenna round's 374 diodes restarts from about
15,000 violations, each route ran all sixteen of its rounds
(``ECO_ROUTE_END_ITERATION``), and a round takes about 4 to 5 minutes on
eight threads.

The second round's extraction then read -0.70 ns of setup (147 endpoints)
and -0.06 ns of hold. It put 9 buffers on 7 nets over the fanout limit, 4
hold cells, sized 86 cells (-0.697 to -0.696 ns), padded 42 of the 114
registers still missing setup with 44 cells (33 held by the window above
the mean of 3.906 ns), and routed 267 nets again (18 in router markers);
after it 7 nets were over the antenna ratio.

Run main29: the second round, and its sign-off
-----------------------------------------------

The second round's route of its 267 nets went 4,765, 578, 471, 121, 97,
79 ... 71 violations, its three antenna rounds left 2, 1 and 1 nets over
the ratio (routes from 885, 300 and 100 violations, each ending at 71),
and the fill step ended 3 h 50 min after it began; the final report and
the GDS took 3 minutes more.

Sign-off, ``signoff run signoff/lsu.toml -D run=main29`` on commit
280b1a4 with run main21's pending rows (run main29a's figures beside
them): SIGNOFF FAIL, 23 checks passed; routing and lvs failed only
because their pending rows had nothing left to cover, record on the
figures that moved; antenna, slack, clocks and electrical open. With the
rows of routing and lvs removed and the others carrying run main29's
figures, ``runs/signoff.csv`` is recorded from run main29 (``--record``,
next section).

.. list-table:: run main29 against the recorded run main21 and run main29a
   :header-rows: 1

   * - class
     - run main21 (recorded before)
     - run main29a (first round only)
     - run main29 (both rounds)
   * - setup, func, slow / typical / fast
     - -1.33 ns (421 endpoints) / +0.50 / +1.56
     - -0.797 ns (282) / +0.877 / +1.769
     - -0.886 ns (282 endpoints, ``u_tag_array.capture_w01[5]`` into ``u_bg_check.wb_data[0]``) / +1.013 / +1.882
   * - hold, slow / typical / fast, both modes
     - met / met / -0.022 ns
     - met / met / -0.048 ns
     - met at every corner (+0.012 ns least, shift, fast)
   * - electrical
     - none over
     - 1 slew pin
     - the same slew pin, and 1 capacitance pin at the slow corner (``fanout26044/X``, 314.1 fF against 300; one of the 9 buffers that the second round put in for fanout)
   * - kit DRC deck
     - clean
     - 2 M2.b
     - clean
   * - routing check, LVS
     - 7 violations, 4 shorts
     - 7 violations, 2 shorts
     - clean, clean
   * - antenna nets over the ratio
     - 8
     - 1
     - 1 (net22571 on Metal4 at ``hold_load25494/A``, 735.7)
   * - clk port skew, slow / typical / fast
     - 0.820 ns / 0.552 / met
     - 0.625 / 0.450 / 0.354 ns
     - 0.599 ns (``u_data_array.row_q[4]`` at 4.647 ns, mean 4.049 ns, 3 of 2,178 over) / 0.428 / 0.334
   * - IR drop, VDD / VSS
     - 0.51 / 0.54%
     - 0.51 / 0.70%
     - 0.51 / 0.69%
   * - power, wire length
     - 76.4 mW, 4.082 m
     - 78.2 mW, 4.094 m
     - 78.5 mW, 4.099 m

The floorplan check, the scan shift simulation and the clock group
report pass on run main29's final database. The clock group report's bad
inputs failed at first: its second case (two delay cells ahead of the
SRAM branch) stopped on an error instead of its lead check, since the
case's script sets ``root`` and the report read its own folder from a
variable of that name after it (commit 18f0f75 had added that read); the
report now sources ``flow/port_registers.tcl`` before the case runs, and
both cases then fail as they must (``make clock-cases`` on run main29).

The record from run main29
--------------------------

With the pending rows of routing and lvs removed and those of slack,
antenna, clocks and electrical carrying run main29's figures and causes,
``signoff run signoff/lsu.toml -D run=main29 -j 7 --record`` on commit
14fcf81 (the pending rows and the record of the commit after it) gave::

   SIGNOFF OPEN lsu (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

.. list-table:: ``runs/signoff.csv``, run main21's figures and run main29's
   :header-rows: 1

   * - figure
     - run main21 (run main20d's power)
     - run main29
   * - setup_slack_ns
     - -1.329
     - -0.886
   * - hold_slack_ns
     - -0.022
     - +0.012
   * - timed_endpoints, exceptions, excepted_endpoints
     - 30,534, 13, 1,602
     - 25,384, 14, 1,368 (``scan_en`` held at 0 in func since commit 87fd3b5)
   * - wire_length_um, cell_area_um2
     - 4,082,050, 740,250
     - 4,099,060, 743,860
   * - power_mw
     - 77.22
     - 78.48

Run main29a: the route after the first round, signed off
---------------------------------------------------------

Run main29a is a copy of run main29's folder once its first round had
written ``5_3_eco1.odb``; that database replaces ``5_2_route.odb`` and the
fill step runs without its repair rounds (``PRE_FILLCELL_TCL`` empty),
then the final report and the GDS (three threads, 4 minutes in all). It
is not a result that ``make`` rebuilds: the committed flow runs the second
round.

Sign-off, ``signoff run signoff/lsu.toml -D run=main29a`` on commit
bfc8720 with the pending rows of run main21: SIGNOFF FAIL, 22 checks
passed; drc, electrical and record failed; routing, antenna, lvs, slack
and clocks open (their pending rows cover them).

.. list-table:: run main29a against the recorded run main21 and run main25
   :header-rows: 1

   * - class
     - run main21 (recorded)
     - run main25
     - run main29a
   * - setup, func, slow / typical / fast
     - -1.33 ns (421 endpoints) / +0.50 / +1.56
     - -1.96 ns (315) / +0.57 / +1.60
     - -0.797 ns (282 endpoints, ``m_req_addr[17]`` into ``u_data_array.write_set[1]``) / +0.877 / +1.769
   * - hold, slow / typical / fast, both modes
     - met / met / -0.022 ns
     - +0.040 / -0.042 / -0.106 ns
     - +0.096 / +0.004 / -0.048 ns (1 endpoint: scan link ``u_data_array.write_set[2]`` into ``write_set[5]``)
   * - electrical (slew, capacitance, fanout pins over)
     - none
     - none
     - 1 slew pin at every corner: ``u_tag_array.u_tag_w01.u_macro/A_BIST_BM[48]``, 2.393 ns at the slow corner
   * - kit DRC deck
     - clean
     - clean
     - 2 M2.b (Metal2 space) at 80.3, 841.0 um and 80.7, 841.2 um
   * - routing check
     - 7 violations
     - 3
     - 7: 4 Metal2 spacing (``_18934_`` and ``_18946_`` at 80.7, 841.2 um), 2 Metal4 shorts of VDD with net18166 at 1331.5, 862.5 um, 1 Metal5 short of net1094 with net20475 at 669.5, 720.7 um
   * - LVS shorts
     - 4
     - 2
     - 2 (the two routing shorts)
   * - antenna nets over the ratio
     - 8
     - 0
     - 1 (net22571 on Metal4 at ``hold_load25494/A``, ratio 642)
   * - clk port skew, slow / typical / fast
     - 0.820 ns / 0.552 / met
     - 0.411 ns
     - 0.625 ns (``u_data_array.row_q[4]`` at 4.666 ns, mean 4.041 ns, 3 of 2,178 port registers over) / 0.450 / 0.354
   * - IR drop, VDD / VSS
     - 0.51 / 0.54%
     - 0.60 / 0.56%
     - 0.51 / 0.70%
   * - power
     - 76.4 mW
     - 77.5 mW
     - 78.2 mW
   * - wire length
     - 4.082 m
     - 4.181 m
     - 4.094 m

The layout picture ``runs/main29a_layout.png`` is run main29a's final
database (``make flow-picture``). The floorplan check, the scan shift simulation, the clock group report
and its bad inputs pass on run main29a's final database (``after5``
sequence: ``make flow-picture``, ``check-floorplan``, ``scan-sim``,
``clock-groups``, ``clock-cases``).

What the figures say, from the reports and own reads of the databases:

- Setup is the best of any routed run (-0.797 ns against -1.33 ns
  recorded), and the failing paths are still the port inputs into the
  SRAM input registers (``m_req_addr`` into ``u_data_array.write_set``
  and ``row_q``).
- The clk port skew of 0.625 ns is the useful skew's: the port register
  that sets it, ``u_data_array.row_q[4]``, is one that the round padded.
  The round's window is 0.3 ns above the mean of all 4,900 ``clk``
  registers on its own extraction (3.776 ns), while the clocks check
  takes the mean of the 2,178 port registers on its own (4.041 ns); the
  padded register came out 0.625 ns above that. The rule does not bound
  port registers by the port registers' mean, and that is the next fix.
- The slew pin is a tied SRAM input: the ``sg13g2_tielo`` cell
  ``u_tag_array.u_tag_w01.u_macro_1035`` sits at 1297.4, 786.2 um from the
  placement on, about 264 um east of the pin, which has an antenna diode
  at 1033.4, 763.6 um. Repair does not size or move a tie cell. The same
  cell and place are in run main29's placement, tree and route.
- The Metal2 spacing and the DRC deck's two M2.b markers are the same
  place in the west band (80.7, 841.2 um), where the first round's
  reroute left them; run main29's second round routes its marker nets
  again.
- The hold miss is one scan link at the fast corner, where the second
  round's extraction put 4 hold cells.

The run's sign-off record check fails as well on the constraints' own
figures (timed endpoints 25,384 against 30,534 recorded, exceptions 14
against 13, excepted endpoints 1,368 against 1,602): ``runs/signoff.csv``
was recorded from run main21 before commit 87fd3b5 held ``scan_en`` at 0
in the functional mode. Run main29a is not recorded, since drc and
electrical fail on it where run main21 passes them.

Run rd25: revision B's tree stage without the rebuffer runs (stopped at its global route)
------------------------------------------------------------------------------------------

Run rd24's tree stage (flow of commit fcddaae) ended at -1.79 ns on 745
endpoints on the placement estimate, and its global-route stage's setup
repair stood at -4.44 ns after 830 iterations. An own OpenSTA read of its
tree database (platform wire parasitics, functional constraints) put the
worst path into ``u_pipe.rsp_check[1]`` at -2.05 ns, and 4.4 ns of that
path were 38 ``sg13g2_buf_1`` in a row (``rebuffer23030`` to
``rebuffer22993``, each with one load, all within x 435 to 480 um, y 147
to 170 um) that the tree stage's repair had put in: without them the
path has about 2.3 ns to spare. The place stage already took chains of
four or more such cells out; the tree stage did not.

Commit bfc8720 takes runs of three or more single-load rebuffer cells
(``flow/buffer_runs.tcl``) out after each repair of the tree stage and
repairs again, at most three times, and before the global-route stage's
setup repair. Run rd25 is run rd24's placement through the tree stage
and the global-route stage of that commit, seven threads.

.. list-table:: the tree stage of runs rd24 and rd25 (from their logs)
   :header-rows: 1

   * - figure
     - run rd24
     - run rd25
   * - rebuffer runs taken out
     - none
     - 146 buffers in 9 runs, 79 in 3, 11 in 1 (after the first, second and third repair)
   * - end of the stage's repair, placement estimate
     - -1.79 ns, 745 endpoints, TNS -512 ns
     - -1.76 ns, 530 endpoints, TNS -404 ns
   * - stage time
     - 13 min
     - 35 min (repairs of 296, 1,089 and 517 s)

The worst path that remains (``u_tcm.g_capture[0].word_q[24]`` into
``u_pipe.rsp_check[11]``, -1.81 ns in an own read with the flow's wire
parasitics and constraints) has no buffer run; it crosses the core
several times: from the TCM's capture flops at x 712 um to the syndrome
gates at 1,066 um, back to 456 um, to 1,452 um, to 386 um, to 1,670 um
and into the flop at 116 um, about 7 mm of wire, with the placer's
spread of the decoder, the merge and the check-bit encoder.

The balance on the global route then started from registers at 3.540 ns
(2.949 to 5.424 ns, 587 beyond 0.5 ns of the mean) and, since its target
is never more than 0.45 ns below the latest register, padded the tree up
to the late ones: 3.270 to 6.053 ns after its first pass, 4.397 to 6.962
ns (mean 5.506 ns, 73 beyond) after its third, 106 delay cells. An own
read of the tree database on a global route of its own (the balance's
procedure, ``clock_arrival.tcl``) names the late registers:

- ``u_tag_array.din_q`` at x 866 to 1,001 um, y 737 to 782 um, 5.35 to
  5.55 ns: their branch goes from ``clkbuf_4_13_0_clk_regs`` at y 771 um
  (3.36 ns) north across the tag rows to ``clkbuf_5_26_0_clk_regs`` at y
  1,031 um (4.06 ns) and back south from ``clkbuf_6_52_0_clk_regs`` at y
  994 um (4.25 ns) to leaf buffers at y 740 to 771 um (5.35 to 5.55 ns).
- the capture flops of data ways 5 and 7 at 5.06 to 5.08 ns: tree net
  ``clknet_3_7_1_clk`` (``clkbuf_3_7_1_clk`` at 731, 733 um, 2.13 ns)
  reaches ``clkbuf_leaf_22_clk`` at 1,253, 483 um at 4.33 ns, 2.2 ns on
  one net routed round the SRAM rows.

The stage's first global route overflowed 370 times (Metal4 284; run
rd24: 74), and the run was stopped there. An own trial of the row
crossing rule of ``flow/clock_leaves.tcl`` on every buffer-driven clock
net, repeated so that each crossing moves up the tree, did not converge
on run rd25's tree in 12 passes (42, 26, 19, 24, 26, 17, 16, 7, 6, 6, 7
and 7 changes) and took the crossings up to the ``clk`` port net (12
loads); it is not in the flow. Revision B's tree has to be built across
its rows, not mended after the builder.

Run main30: revision A's tree stage without the rebuffer runs (stopped at the end of its global-route stage)
------------------------------------------------------------------------------------------------------------

Run main30 is run main29's placement through the tree stage and the
global-route stage of commit bfc8720, seven threads, to judge the change
on revision A at the global route.

.. list-table:: the tree and global-route stages of runs main29 and main30 (from their logs)
   :header-rows: 1

   * - figure
     - run main29 (commit fcddaae)
     - run main30 (commit bfc8720)
   * - rebuffer runs taken out in the tree stage
     - none
     - 46 buffers in 5 runs, 23 in 3, none (after its three repairs)
   * - end of the tree stage's repair, placement estimate
     - -1.36 ns, 518 endpoints, TNS -467 ns (one repair)
     - -1.33 ns, 444 endpoints, TNS -401 ns (third repair; -1.33 ns on 500 after the second)
   * - registers on the balance's global route, before and after; cells
     - 2.951 to 4.591 ns (171 beyond); 3.831 to 4.425 ns (0); 354
     - 2.963 to 4.385 ns (253 beyond); 3.850 to 4.565 ns (0); 171
   * - first global route of the stage
     - no overflow
     - 17 overflows
   * - hold step's cells, endpoints left for want of setup slack
     - 297, 2
     - 714, 50
   * - setup repair on the global route, start and end
     - -3.72 ns (909 endpoints), -1.77 ns (571)
     - -3.11 ns (726), -2.61 ns (507)
   * - hold repair on the global route, start and end
     - -0.184 ns on 4 endpoints, -0.184 ns (``u_data_array.write_set[1]``)
     - -1.326 ns on 54 endpoints, -1.085 ns (``u_data_array.write_set[1]``)
   * - after the last incremental route, after the final repair
     - -3.90 ns, -2.13 ns
     - -3.05 ns, -3.05 ns (3 slew pins)

Run main30 is worse than run main29 at the end of the stage in setup
(-3.05 against -2.13 ns) and in hold, and its route overflows where run
main29's did not. The two runs differ in more than the runs taken out:
the tree stage's second and third repairs sized 200 and 173 more cells
(``Resized`` of their logs), the balance started from another
arrival spread and put in 171 cells against 354, and the hold step then
found 534 endpoints under its margin against 280, with 50 it could not
mend for want of setup slack, most of them inputs into
``u_data_array.write_set`` and ``row_q``. Taking the runs out did not,
on this evidence, help revision A, and run main30 was not routed. The
change stays in the flow for revision B, where one run of 38 cells set
the stage's worst path; whether it is kept for revision A is decided by
the next full run.

The useful skew's bound for port registers (own test, not routed)
-----------------------------------------------------------------

Run main29a's clocks check failed on a port register that the repair
round's useful skew had padded (``u_data_array.row_q[4]``, three
``sg13g2_buf_4`` of 0.16, 0.13 and 0.13 ns on the sign-off's slow corner,
0.625 ns above the port registers' mean). The rule bounded registers by
the mean of all ``clk`` registers only, and took the cells' delays as
``balance_pad_pins`` assumes them (0.08 ns for a ``sg13g2_buf_4``). It now
bounds a port register by the lower of the two means
(``flow/port_registers.tcl``, the definition of the project's clock
group report, which now sources it too), times each group after its
cells go in, and takes the group's last cell out again while one of its
registers lies more than 0.02 ns beyond its bound.

Both versions were run once on run main29's detailed route with the
parasitics of its first round's extraction (``5_2_route.spef``), in an
own OpenROAD session with the flow's constraints, without the round's
setup sizing before it, and without routing the cells:

.. list-table:: useful skew 0.3 0.3 on run main29's detailed route (own test)
   :header-rows: 1

   * - figure
     - before
     - rule of commit fcddaae
     - rule of commit 18f0f75
   * - registers missing setup, padded
     - 231
     - 173 with 193 cells
     - 173 with 172 cells, 21 cells taken out again
   * - worst setup, slow, flow's constraints
     - -0.883 ns
     - -0.547 ns
     - -0.663 ns
   * - port registers' mean, latest
     - 3.810 ns, 4.363 ns (``u_data_array.write_set[2]``, +0.553)
     - 3.821 ns, 4.363 ns (+0.543)
     - 3.819 ns, 4.363 ns (+0.544)

The latest port register is above the bound before the rule runs: the
tree puts it there, and the rule only adds delay. The 21 cells taken out
are the overshoot that the earlier rule kept; they cost 0.12 ns of the
rule's setup gain on this read. No routed run has the new rule yet.

Run main31: the flow of commit 7d810be from synthesis (stopped in the global-route stage)
------------------------------------------------------------------------------------------

Run main31 is the flow as it now stands, from synthesis in a new folder
(``make -f flow/flow.mk flow-grt FLOW_RUN=main31``), on seven threads
pinned to seven cores (run main29: three), started to judge commits
bfc8720, f02d643 and 18f0f75 at the global route before the end of the
working session.

- After global placement 244 of the 6,009 tie cells moved to their loads
  (``FLW-0942``); the antenna step of the tree stage later found 2,311
  tied SRAM inputs within 50 um of their tie cell (run main29: 2,230).
- Placement ended at -0.05 ns (TNS -0.09 ns).
- The tree stage's three repairs ended at -1.378 ns (612 endpoints), then
  -1.261 ns (474) and -1.244 ns (465, TNS -321 ns) after taking out 141
  buffers in 8 runs and 25 in 4; 20 more in 4 runs came out after the
  third (run main29's one repair: -1.36 ns on 518 endpoints, TNS -467 ns).
- The balance began from registers at 3.337 ns (2.731 to 5.285 ns, 644
  beyond 0.5 ns of the mean; run main29: 2.951 to 4.591 ns, 171 beyond)
  and, its target never more than 0.45 ns below the latest register,
  padded the tree up to the late ones: 4.711, 4.912 and 5.062 ns after
  its three passes, 273 registers still beyond at the end (4.382 to 5.789
  ns), 315 cells.

The run was stopped there, at the end of the working session: a mean
insertion delay 1.7 ns above the tree's and 273 registers beyond the
bound would not have converged. On this placement revision A shows what
revision B shows in run rd25: a few late branches across the SRAM rows
set the balance's target. The tree has to be built, or its late
branches mended, across the rows before the balance pads to them; that
is the next change to the tree.
