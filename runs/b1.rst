Run b1: clock tree, routing and GDS of run q7
=============================================

Run b1 took the placed database of run q7 (netlist of run m12, 25,054 logic
cells) through the clock tree, global and detailed routing, fill and the
final report to a GDS, with the stages added to the flow in this change. Each
stage was restarted from the database before it::

   cp -a build/flow/q7 build/flow/b1
   make -f flow/flow.mk orfs-do-cts FLOW_RUN=b1 FLOW_CPUS=6-9 NUM_CORES=4
   make -f flow/flow.mk orfs-do-5_1_grt FLOW_RUN=b1 FLOW_CPUS=6-9 NUM_CORES=4
   make -f flow/flow.mk orfs-do-5_2_route orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc \
     orfs-do-finish orfs-do-gds FLOW_RUN=b1 FLOW_CPUS=6-9 NUM_CORES=4
   make -f flow/flow.mk flow-report clock-groups clock-cases FLOW_RUN=b1

Clock tree
----------

The SRAM clock pins are taken off ``clk`` before the tree
(``flow/sram_clock.tcl``), so the tree builder balances only the registers
and the 132 clock gates. Left on, they joined the gates on the builder's own
macro tree, at 1.35 to 1.53 ns, with 109 delay buffers to balance it. After
the tree, ``flow/sram_branch.tcl`` builds their branch from the ``clk`` pin
(root, repeater, a middle buffer at the macro field's west edge, a tap and
a leaf buffer for each of the four channels) and puts delay cells ahead of
its root until it leads the register leaves by the specification's lead::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 2856
   [INFO CTS-0100]  Leaf buffers 429
   [INFO CTS-0102]  Path depth 12 - 13
   [INFO FLW-0974] SRAM clock branch: 14 pins in 4 channels
   [INFO FLW-0975] registers at 2.721 ns, SRAMs at 1.189 ns (1.063 to 1.226), lead 1.532 ns for 1.000
   [INFO FLW-0975] registers at 2.693 ns, SRAMs at 1.552 ns (1.426 to 1.589), lead 1.141 ns for 1.000
   [INFO FLW-0976] non-default rule taken off 339 clock nets

The run used a lead of 1.0 ns. The derivation in the specification (Clock
plan) then gave 1.1 ns, which the flow now uses. The same loop stops at the
same 1.14 ns for either, since it allows 0.15 ns.

The global router of run q6 dropped the tree's non-default rules one net at
a time and repeated its congestion rounds after each, so the rules now come
off every clock net after the tree. The SDC is then read again against the
built tree and setup and hold are repaired at both corners. Setup repair
is limited to the worst tenth of the failing endpoints::

   [INFO RSZ-0099] Repairing 591 out of 5916 (10.00%) violating endpoints...
   [INFO RSZ-0040] Inserted 844 buffers.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 245 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.

Run q6 needed 982 hold buffers after its tree. The early SRAM branch leaves
only register-to-register hold misses of the held-store entries (-0.044 ns
at the fast corner before repair).

The clock group report (``make clock-groups``, placement parasitics on
``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - slow mean / skew (ns)
     - typical mean / skew (ns)
     - fast mean / skew (ns)
   * - SRAM clock pins
     - 14
     - 1.556 / 0.163
     - 1.088 / 0.143
     - 0.808 / 0.128
   * - register leaves
     - 4,727
     - 2.694 / 0.478
     - 1.866 / 0.356
     - 1.403 / 0.312
   * - port registers
     - 2,172
     - 2.700 / 0.416
     - 1.861 / 0.347
     - 1.392 / 0.303
   * - pclk registers
     - 115
     - 1.862 / 0.623
     - 1.367 / 0.449
     - 1.080 / 0.362

The SRAM lead is 1.139 ns at the slow corner, 0.779 ns at the typical one and
0.595 ns at the fast one. The report fails on its bad input
(``make clock-cases``, one SRAM clock pin cut)::

   FAIL arrival: SRAM clock pins at slow: no propagated clock reaches u_data_array.u_data_w0_even.u_macro/A_CLK at corner slow
   CLOCK GROUPS FAIL: arrival

The SDC sets no slew limit on clock paths (no ``set_max_transition`` in
``constraints/``), so no clock-slew script of our own is needed.

Global route
------------

Before global routing ``flow/antenna_diodes.tcl`` puts an
``sg13g2_antennanp`` beside each SRAM input and each gate that an SRAM
output drives (3,738 diodes), and legalizes them. Global routing with 30
congestion rounds ended with 39,351 overflows. The reports every five
rounds showed the overflow at its lowest near round 10 and growing after
it, and the flow's later incremental route stopped on the congestion::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Every global route of that stage now allows congestion
(``flow/pre_global_route.tcl``), and the stage stops at 10 rounds. The
antenna round at global route then inserted 256 diodes, but its reroute had
not ended after eight minutes, so antennas are repaired after detailed
routing only. Setup repair with routing parasitics is left out at this miss.
The route that the detailed router took::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          215422        140557           65.25%             2 /  8 / 5625
   Metal3          255658        198123           77.50%            10 /  2 / 9387
   Metal4          266679        106753           40.03%             1 /  5 / 8739
   Metal5          316367        145252           45.91%            13 /  1 / 3490
   Total          1054126        590685           56.04%            26 / 16 / 27241

By place, from the congestion report:

.. list-table::
   :header-rows: 1

   * - place
     - horizontal
     - vertical
   * - over the SRAMs
     - 8,138
     - 13,692
   * - channels and the column gap
     - 4,463
     - 614
   * - west band
     - 325
     - 6
   * - east band
     - 0
     - 3

The trial route of run q7's placement had 11,202 overflows. The tree (1,753
clock nets), the 860 repair and hold buffers and the diodes more than doubled
that, mostly vertical over the SRAMs, where no vertical layer is free. The
nets that cross SRAM rows are the RTL structure of run q7 (``runs/q6.rst``),
which the back end cannot route around.

Detailed route
--------------

A first detailed route with eight rounds and an antenna round after it was
stopped 14 minutes into round 0, since at that rate it would have run for
well over two hours. The run then used three as the bound, which the router
counts from round 0, so it stopped after round 3, and left out the antenna
round (``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line). The flow's
settings keep that antenna round. The route took 86 minutes on four threads::

   [INFO DRT-0199]   Number of violations = 101746.   (round 0, 23 minutes)
   [INFO DRT-0199]   Number of violations = 47619.    (round 1)
   [INFO DRT-0199]   Number of violations = 45446.    (round 2)
   [INFO DRT-0199]   Number of violations = 34670.    (round 3)
   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0      0      0      0      0    259      0
   Metal Spacing      597      0     31      0   4649      0   1560
   Short              740      1    363      1  21408      0   5055
   [INFO ANT-0002] Found 145 net violations.

Most markers are shorts on Metal4 and Metal5, the layers that the nets
crossing the SRAM rows are left with. Fill cells, metal fill, the final
report and the GDS then ran in three minutes. The final report, with
parasitics extracted from this layout, gives -10.24 ns of setup slack and
-5,826 ns of TNS, since the overflowing nets detour and the shorts join
nets. Its own static drop is 14.9 mV on VDD and 12.9 mV on VSS (1.2% and
1.1% of 1.2 V), fed over the whole TopMetal1 straps.

On the final database the clock groups are (extracted parasitics, one set
of rules for every corner):

.. list-table::
   :header-rows: 1

   * - group
     - slow mean / skew (ns)
     - typical mean / skew (ns)
     - fast mean / skew (ns)
   * - SRAM clock pins
     - 0.914 / 0.002
     - 0.583 / 0.002
     - 0.397 / 0.001
   * - register leaves
     - 1.874 / 0.452
     - 1.191 / 0.286
     - 0.824 / 0.200
   * - port registers
     - 1.918 / 0.271
     - 1.219 / 0.172
     - 0.843 / 0.120
   * - pclk registers
     - 0.962 / 0.315
     - 0.612 / 0.195
     - 0.422 / 0.142

The lead is 0.960 ns at the slow corner, 0.608 ns at the typical one and
0.427 ns at the fast one, 0.18 ns less than the placement estimate at the
slow corner and under the 1.07 ns that the specification derives. The
branch's delay cells are set from placement parasitics. The floorplan check
(``scripts/check_floorplan.tcl``) passes on ``6_final.odb``. Its capture
check now leaves antenna diodes aside, and its layer check reads routed
wires through a wire decoder, since the earlier loop over wire shapes had
never met a routed database and stopped on it.

.. image:: b1_layout.png
   :alt: b1 routed layout: the SRAM rows in black with Metal5 over them, the west band and channels full of wiring

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow or markers
     - cell area (um2)
   * - placement (run q7)
     - -6.58
     - -4,411
     - -0.758
     - 11,202 (trial route)
     - 597,270
   * - clock tree (b1c)
     - -3.30
     - -2,112
     - -0.024
     -
     - 693,774
   * - global route, 30 rounds (b1g)
     -
     -
     -
     - 39,351
     -
   * - global route, 10 rounds (b1)
     -
     -
     -
     - 27,241
     -
   * - detailed route and final report (b1)
     - -10.24
     - -5,826
     -
     - 34,670 router markers, 145 antenna nets
     -

The placement and tree figures come from ``make flow-report`` with
placement parasitics, the last row from the flow's final report.

Sign-off run
------------

``signoff run signoff/lsu.toml -D run=b1 --out build/signoff/full -j 4``
read ``6_final.odb`` and ``6_final.gds`` of this run and took 33 minutes::

   SIGNOFF FAIL lsu (not signed off): 18 passed; failed: rtl, structure, routing, antenna, drc, lvs, slack, clocks, electrical, constrained, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -12.32 ns slow, -4.22 ns typical, -1.06 ns fast (func); recovery -2.43 ns at the slow corner (``u_clk_reset.stage2`` to the pseudo-LRU resets); removal -0.47 ns on ``prst_n`` in shift
     - the RTL paths, and the detours and shorts of the overflowing route
   * - hold (func)
     - +0.147 ns slow, +0.081 ns typical, +0.029 ns fast
     - met
   * - routing
     - 16,764 router markers, 5,312 shorts (8,196 on Metal4)
     - global route overflow
   * - drc
     - 3,837 markers, mostly M4.b (1,923), M5.b (794), M4.e (610) and M2.b (356)
     - as routing
   * - lvs
     - 145 shorts
     - as routing
   * - antenna
     - 145 nets, worst ratio 221 against 200
     - antenna round after detailed routing left out in this run
   * - electrical
     - 618 slew and 130 capacitance misses at the slow corner (worst 8.8 ns, 1,083 fF); fanout 16 on ``clkbuf_0_u_axi_master.fill_clk``
     - detours; the fill-clock tree root is the tree builder's
   * - clocks
     - clock-pin slew 517 ps at the typical corner on 9 of 4,842 pins (at most 150)
     - detoured leaf nets
   * - constrained, structure
     - 4,842 scan data inputs (SCD) undriven and unconstrained, 55 constant outputs, 11 unread inputs
     - scan chains not yet stitched in this netlist
   * - rtl
     - 1,518 of 4,643 registers and ``axi_bready`` differ from the RTL
     - the netlist of run q7 is older than the RTL of this commit
   * - record
     - no row in ``runs/signoff.csv``
     - no run has been recorded
   * - mutants (open)
     - 24 of 30 caught
     - listed in ``signoff/pending``

Passed: lock, design, size, bench, gatesim, coverage, equiv, crossings,
placement, macros, grid, power (98.8 mW), ir (8.5 mV, 0.70%, fed at the
147 points of ``[power]``), parasitics, corners, sdc, exceptions and goals
(``bench_load_gbps`` 1.0667).

Not run: the project's scan shift and four-state reset simulations (they
joined the repository with run s1, whose chains this netlist lacks), the
stricter antenna deck of the closing notes, and ``make signoff`` itself,
which rebuilds from synthesis in ``build/flow/main``.
