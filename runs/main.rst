Run main: make signoff on commit 36cf51e
========================================

``make signoff`` rebuilt ``build/flow/main`` from synthesis to GDS on a
clean checkout of commit 36cf51e (eight threads) and then ran
``signoff run signoff/lsu.toml`` in full, the clock group report, the
floorplan check on ``6_final.odb`` and both simulations. It took 87
minutes. The RTL is that of commit 08a6e26 (25,898 logic cells), on the
outline of the measured 562,591 um2 (1851.36 x 1160.46 um).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - overflow or markers
   * - placement, after repair and before legalization
     - -1.75
     - -916
     -
   * - clock tree, after repair
     - -2.22
     - -1,152
     -
   * - global route after the tree
     -
     -
     - 7,286 (Metal2 136, Metal3 399, Metal4 5,287, Metal5 1,464)
   * - detailed route, rounds 0 to 3
     -
     -
     - 47,641, 40,636, 40,482, 39,510

With the layer range of run g1 the global route after the tree overflowed a
quarter as often as run b1's (27,241), but the detailed router still
stalled at about 40,000 markers after its first round, on the vertical
wires that cross the SRAM rows. The SRAM branch led the register leaves by
1.22 ns at the slow corner after the tree and by 1.04 ns on the routed
layout (``clock_groups.txt``: SRAM pins 0.925 ns, register leaves
1.964 ns mean, 0.550 ns skew), under the 1.1 ns of the Clock plan.

The verdict::

   SIGNOFF FAIL lsu (not signed off): 20 passed; failed: rtl, structure, routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, setup, func
     - -9.60 ns slow (``u_tag_array.capture_w01[1]`` to ``u_pipe.rsp_data[2]``, 3,222 endpoints), -2.47 ns typical, +0.11 ns fast; shift meets setup at every corner
   * - slack, hold
     - -0.28 ns slow, -0.36 ns typical and fast, from ``scan_in[7]`` into ``u_pclk_reset.stage1``, where chain 7 begins
   * - slack, recovery and removal
     - recovery -2.40 ns slow from ``u_clk_reset.stage2`` to the injection mask resets; removal -1.30 ns on ``prst_n`` in shift
   * - routing, drc, lvs
     - 12,451 router markers, 1,413 DRC markers (M2.b 180 among them), 124 shorts
   * - antenna
     - 9 nets over a ratio of 200, worst 284
   * - electrical
     - 649 slew and 161 capacitance misses at the slow corner; fanout 16 on the fill clock gate's tree root
   * - clocks
     - pclk port skew 1.34 ns (at most 0.6); clock-pin slew 211 ps at the typical corner on 8 pins (at most 150)
   * - structure
     - 47 constant outputs and 3 unread inputs not listed under ``[[allow]]``
   * - rtl
     - 1,700 of 4,721 registers and ``axi_bready`` differ between the RTL and the netlist in the tool's comparison, while equiv passes; not diagnosed
   * - record
     - no ``runs/signoff.csv`` yet; a second full run with ``--record`` on the same layout wrote it, with the same verdict and figures

Passed: lock, design, size, placement, grid, crossings, parasitics,
corners, equiv, coverage, constrained, exceptions, sdc, bench, macros,
power (90.2 mW from the workload), gatesim, ir (6.6 mV, 0.55%), mutants and
goals. Utilization after the tree and repair is 78% by the tool's count
(728,001 um2 of cells).

The project's scripts: the clock group report passed, the floorplan check
passed on the routed database (pins, SRAM rows, layers, chains of 700 flops
on each ``clk`` chain and 115 on ``pclk``), and ``make scan-sim`` shifted
128 bits through all eight chains of ``6_final.v`` after its broken copy had
failed. ``make reset-sim`` failed at this commit, because its copy of the
RTL could no longer be edited for Icarus; commit c774097 changed the two
statements in the RTL and the simulation passes there.

.. image:: main_layout.png
   :alt: run main routed layout: Metal5 over the whole SRAM field, the west band and channels wired on the lower layers
