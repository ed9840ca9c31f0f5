Run main2: make signoff on the frozen RTL
=========================================

``make signoff`` rebuilt ``build/flow/main`` from synthesis to GDS on the
working tree of commit 4190568 with the detailed-route settings of
``flow/config.mk`` (six rounds, no antenna round) that commit a268edb then
committed, so its flow files are those of commit a268edb. It used eight
threads, then ran ``signoff run signoff/lsu.toml`` in full, the clock
group report, the floorplan check on ``6_final.odb`` and both
simulations. The RTL is the frozen one of commit 951441a, on the outline of
the frozen 562,263 um2 (core 1850.88 x 1160.46 um, die 1871.04 x
1183.14 um, 2,213,702 um2), with the keep-outs and placement density of run
k7 (``runs/channels.rst``) and the back-end changes of run be1
(``runs/be1.rst``). It took about two hours, 78 minutes of them to the GDS.

.. list-table::
   :header-rows: 1

   * - stage
     - run main (commit 36cf51e)
     - run main2 (flow of commit a268edb)
   * - placement, worst setup slack and TNS (ns)
     - -1.79 / -2,450
     - -2.08 / -626
   * - clock tree, worst setup slack (ns)
     - -2.24
     - -2.46
   * - global route after the tree, overflow
     - 7,286 (6,015 over the SRAM rows, 955 in the channels)
     - 1,628 (1,287 over the SRAM rows, 317 in the channels)
   * - detailed route, violations after each round
     - 47,641, 40,636, 40,482, 39,510, then an antenna round
     - 48,576, 28,688, 27,408, 8,723, 6,703, 6,106

The router's markers still lie mostly over the SRAM rows (2,768 Metal5 and
1,658 Metal4 shorts there), now with 577 Metal2 shorts in the west band,
where the placement density of 0.70 packs the cells.

The verdict::

   SIGNOFF FAIL lsu (not signed off): 22 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

``record`` failed because ``runs/signoff.csv`` held run main's slacks. A
second full run with ``--record`` on the same layout wrote the file, with
the same figures and this verdict::

   SIGNOFF OPEN lsu (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run main
     - run main2
   * - setup, func, slow / typical / fast (ns)
     - -9.60 / -2.47 / +0.11
     - -8.28 / -1.94 / +0.04
   * - setup, shift
     - met
     - +0.41 / +3.38 / +5.01
   * - hold, both modes, slow / typical / fast (ns)
     - -0.28 / -0.36 / -0.36
     - +0.016 / -0.023 / -0.149
   * - recovery and removal
     - -2.40 and -1.30 ns
     - met (recovery +2.00 ns slow, removal +0.23 ns fast in shift)
   * - router markers, DRC, LVS shorts, antenna nets
     - 12,451, 1,413, 124, 9
     - 6,110, 493, 81, 177
   * - clocks
     - pclk port skew 1.34 ns, clock-pin slew 211 ps
     - clk port skew 0.553 ns (at most 0.5), slew 112 ps, pclk registers within 0.05 ns
   * - electrical, slow corner
     - 649 slew and 161 capacitance pins, fanout 16
     - 662 slew and 150 capacitance pins, fanout met
   * - rtl and structure
     - failed
     - passed
   * - IR drop, power
     - 0.55% at 90.2 mW
     - 0.73% (8.8 mV, VDD) at 90.5 mW

The worst setup path runs from an injection mask register of the APB side
(1,063 fF at its output) into the tag pin registers. Repair after the
global route is left out of the flow, so the routed wires of such nets are
never buffered, and 662 pins break the slew limit. The hold misses are
scan links from capture registers into registers of other groups, which
hold repair at the tree, on placement parasitics with 0.05 ns of margin,
did not see. The 177 antenna nets follow from leaving out the router's
antenna round.

The project's scripts passed: clock groups (SRAM lead 1.04 ns slow, 0.66
typical, 0.46 fast; register leaves 0.56 ns of skew slow), the floorplan
check on the routed database, the scan shift of ``6_final.v`` through all
eight chains (7 x 700 and 115 flops) and the reset simulation (17 controls
known over 400 cycles).

.. image:: main2_placement.png
   :alt: run main2 placement density at the global route: the west band full, the channels about half, the space east of the tags lighter

.. image:: main2_congestion.png
   :alt: run main2 routing congestion at the global route: the SRAM rows show full, since no vertical layer crosses them

Not run: repair after the global route, the router's antenna round, and
the stricter antenna deck of the kit.
