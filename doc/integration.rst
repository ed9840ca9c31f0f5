Celandine LSU: integration notes
================================

The LSU is one flat hard block, ``lsu``, that sits between the lockstep core
pair on its west side and the flash controller on its east side. It is
delivered in two outlines from the same frozen RTL. Revision A is the
outline of the specification (Floorplan). Revision B is the same netlist with
a full-height strip taken off the east edge, for the larger flash controller
of the next stepping. Everything the chip needs to place, connect, time and
check the block is below, with the run that gave each figure.

Neither revision is signed off. Revision A was last routed in run main8,
whose views are the example below. Revision B has been placed and globally
routed only (runs rc1 to rc7), so its figures here come from placement
databases and its views have not been built.

Outline
-------

Both revisions have the origin at the south-west corner of the die. The
core is inset by 10.08 um in x and 11.34 um in y, and the outline script
of the flow derives both outlines from the SRAM sizes and the cell area of
the frozen netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - die (um)
     - 1871.04 x 1183.14
     - 1737.12 x 1183.14
   * - core (um)
     - 10.08, 11.34 to 1860.96, 1171.80
     - 10.08, 11.34 to 1727.04, 1171.80
   * - utilization of the frozen netlist
     - 47%
     - 54%
   * - east band, east of the SRAM field (um)
     - 197.9
     - 132.0

The strip that revision B gives up is 133.92 um wide and runs from
x = 1737.12 um to 1871.04 um over the full height. Nothing of the block may
lie there: no cell, SRAM, halo, blockage, wire, via, fill or pin. The strip
check (``scripts/check_strip.tcl`` on the database and
``scripts/check_strip_gds.py`` on the GDS) judges this, and ``make
signoff-revb`` runs it on revision B's final database and GDS.

Pins
----

Pins sit on three edges and none on the south edge. West and east pins are
0.8 x 0.2 um on Metal3, north pins 0.2 x 0.8 um on Metal4, and every pin
touches the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - contents
     - placement
   * - west
     - 602
     - main core port, shadow core port, AXI4 master
     - column centred on the die height, north to south in the order of the
       abutting core pair, each bus most significant bit first
   * - east
     - 85
     - APB, ``irq``, fault outputs
     - column centred on the die height on the east edge of each revision
   * - north
     - 22
     - clocks, resets, ``test_mode``, ``scan_en``, scan ports
     - row from x = 70.08 um to 271.68 um at 9.6 um pitch, over the west band

The columns keep an average of 4.5 Metal3 tracks (1.89 um) between pins.
Since a pin centre must stay on the 0.42 um track grid, the steps alternate
between 1.68 um and 2.10 um. Bit i of a column lies
round(4.5 i) x 0.42 um below the first pin. For example ``m_req_valid`` is
at y = 1159.20 um, ``m_req_ready`` at 1157.10 um and ``m_req_addr[31]`` at
1155.42 um.

West and north pins lie at the same coordinates in both revisions. The east
pins keep their heights and their order, and only their x moves with the
edge, from 1870.64 um to 1736.72 um (pin centres). The pin order files of
the flow serve both revisions: every port of the databases of runs main8
and rc7 is in exactly one of them, and the strip check found the west and
north pins of run rc7 exactly where revision A has them and its east pins
on the new edge in order. The groups and every pin with its centre in both
revisions are at the end of this page.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - use
     - requirement
   * - ``clk``
     - everything but the APB side
     - 7.5 ns (133.33 MHz), shared with the octal-SPI flash interface, and 40 ns in shift
   * - ``pclk``
     - APB side, ``irq``
     - 20 ns (50 MHz), asynchronous to ``clk``, and 40 ns in shift from its own pin
   * - ``rst_n``
     - reset of the ``clk`` side, active low
     - low for at least 4 ``clk`` cycles, with no ``pclk`` edge needed
   * - ``prst_n``
     - reset of the ``pclk`` side, active low
     - low for at least 3 ``pclk`` cycles (8 ``clk`` cycles) with ``clk`` running
   * - ``test_mode``
     - bypasses both reset synchronizers
     - 0 in functional use, 1 in shift
   * - ``scan_en``
     - scan shift, and the test enable of every clock gate
     - 0 in functional use, 1 in shift

Both resets may be asserted asynchronously. Each is released inside the
block by a two-flop synchronizer on its own clock, so the chip needs no
reset synchronizer of its own for the LSU. The AXI interconnect and both
cores must be reset with ``rst_n``, and the APB master with ``prst_n``,
because a transfer in progress is abandoned.

The clock trees start at the pins. The SRAMs are clocked from a branch of
their own that leads the registers, so that the SRAM inputs meet hold.
The block's insertion delay is in the Liberty models, and the chip's tree
must be balanced to it (see Port timing).

Port budgets
------------

The block is timed against these budgets, at the slow corner with 5% OCV,
0.2 ns setup and 0.05 ns hold uncertainty. Each is an external delay in ns
against the mean clock arrival at the block's registers, so the chip must
deliver every input and take every output within it.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - driver and load in the constraints
   * - main core
     - ``clk``
     - 3.4
     - 3.8
     - ``sg13g2_buf_4``, 10 fF
   * - shadow core
     - ``clk``
     - 3.4
     - 3.0
     - ``sg13g2_buf_4``, 10 fF
   * - AXI4 master
     - ``clk``
     - 2.7
     - 2.7
     - ``sg13g2_buf_4``, 10 fF
   * - fault outputs
     - ``clk``
     -
     - 4.1
     - 25 fF
   * - APB and ``irq``
     - ``pclk``
     - 8.0
     - 8.0
     - ``sg13g2_buf_4``, 10 fF
   * - scan, shift mode
     - own clock
     - 16.0
     - 16.0
     - ``sg13g2_buf_4``, 10 fF

The resets are bounded to one ``clk`` period of wire from the pin and have
no hold check. The paths between ``clk`` and ``pclk`` all pass
synchronizers inside the block and need nothing from the chip.

Port timing
-----------

The Liberty models describe the block with the clock ideal at its pin, with
no uncertainty, no OCV, no input driver and no output load, so that the
chip adds its own. The figures below are what the models of run main8 give
for a few ports, with every output loaded with 1 fF. The inputs need a
long hold after the clock edge at the ``clk`` pin, because the block's own
tree delays the capturing clock at its registers.

.. list-table:: Port timing of the views of run main8 (ns, output load 1 fF)
   :header-rows: 1

   * - port
     - slow: setup, hold
     - fast: setup, hold
   * - ``m_req_valid``
     - 1.30, 2.34
     - 0.70, 1.19
   * - ``m_req_addr[5]``
     - 1.10, 1.83
     - 0.18, 1.00
   * - ``axi_bvalid``
     - 0.07, 2.13
     - -0.21, 1.11
   * - ``apb_psel``
     - 3.41, 0.35
     - 1.24, 0.26

.. list-table::
   :header-rows: 1

   * - port
     - slow: clock to output, min to max
     - fast: clock to output, min to max
   * - ``m_req_ready``
     - 3.82 to 3.91
     - 1.80 to 1.84
   * - ``m_rsp_rdata[12]``
     - 3.79 to 3.88
     - 1.79 to 1.83
   * - ``axi_awaddr[20]``
     - 4.15 to 4.18
     - 1.90 to 1.92
   * - ``fault_uncorrectable``
     - 4.20 to 4.29
     - 2.06 to 2.10
   * - ``apb_prdata[3]``
     - 1.71 to 1.72
     - 0.84 to 0.84

Setup here is the time before the next edge, and hold the time after the
edge, that the data must be stable at the pin.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south
over the full core height at 75.6 um pitch per net.

.. list-table:: TopMetal1 supply pins (runs main8 and rc7)
   :header-rows: 1

   * - revision
     - net
     - full-height straps, 2.2 um wide
     - first and last centre (um)
   * - A
     - VDD
     - 24
     - 61.48, 1800.28
   * - A
     - VSS
     - 25
     - 23.68, 1838.08
   * - B
     - VDD
     - 23
     - 61.48, 1724.68
   * - B
     - VSS
     - 23
     - 23.68, 1686.88

Both revisions also have a VSS strap 1.64 um wide at x = 1038.86 um, cut
into five pieces, which takes no feed in the drop analysis.

The chip's TopMetal2 grid must cross every full-height strap, with a
TopVia2 connection, at a sixth, a half and five sixths of its length. The
straps differ slightly in length, so these points lie at y = 204.3 to
204.7 um, 591.4 to 591.8 um and 978.4 to 978.8 um, and the supply points of
each sign-off configuration list them strap by strap. The static drop of
the block was computed with the supply fed at exactly these points and
nowhere else, so the chip may add crossings but must not leave any out. With that feed
the drop was 3.27% on VDD and 3.23% on VSS in run main8, over the 3%
limit, and 0.48% in run main3. In a chip whose own grid drops too, the two
drops add.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - in the block
     - for the chip over the block
   * - Metal1
     - cell rails and pins
     - blocked
   * - Metal2 to Metal4
     - signal routing, and the SRAM supply pins on Metal4
     - blocked
   * - Metal5
     - signal routing and the supply straps over the SRAMs
     - blocked
   * - TopMetal1
     - supply straps, which are the supply pins
     - blocked, except to land on the straps
   * - TopMetal2
     - not used
     - free

The abstract LEF obstructs Metal1 to TopMetal1 over the die from
y = 10.71 um to its north edge, so the chip reaches the signal pins only at
the die edge and crosses the block on TopMetal2.

Scan
----

Every flop is a scan flop. Chains run from ``scan_in[i]`` to
``scan_out[i]``, and each chain stays on one clock, so no chain needs a
lockup latch. In shift mode ``test_mode`` and
``scan_en`` are 1 and both clocks run at 25 MHz.

.. list-table:: Scan chains of runs main8 and rc7
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk``
     - 700
   * - 7
     - ``pclk``
     - 115

The chains are stitched by location after placement, so the order of the
flops in a chain differs between revisions and between runs. Each run
writes its order next to the placed database (``scan_chains.txt``), and
test patterns must be generated from the netlist of the revision that
ships.

SRAM BIST tie-off
-----------------

The MCU tests its memories through the functional ports, so the built-in
test port of every SRAM is tied off inside the block and nothing of it
reaches the ports.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - tied to
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
   * - ``A_DLY``
     - 1, as the SRAM datasheet asks

Views
-----

``make views`` builds the hand-off views of a final database into
``build/views/RUN``, with ``VIEWS_RUN`` (or ``FLOW_RUN``) naming the run,
and ``make check-views`` checks them against that database. For revision B
the width is passed as well, as in ``make views VIEWS_RUN=revb
CORE_WIDTH=1716.96``.

.. list-table:: Views of run main8
   :header-rows: 1

   * - file
     - contents
     - bytes
   * - ``lsu.gds``
     - layout, as the flow streamed it
     - 56,182,348
   * - ``lsu.lef``
     - abstract: signal pins, TopMetal1 supply pins, obstructions
     - 113,553
   * - ``lsu.v``
     - final netlist
     - 7,030,984
   * - ``lsu_slow.lib``, ``lsu_typ.lib``, ``lsu_fast.lib``
     - timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (SRAMs
       -55 C)
     - 527,432, 527,431, 527,430
   * - ``lsu_slow.spef``, ``lsu_typ.spef``, ``lsu_fast.spef``
     - parasitics
     - 51,561,040 each
   * - ``lsu_func.sdc``, ``lsu_shift.sdc``
     - constraints of each mode
     - 298,272, 299,128

Each corner is written in an openroad session of its own, with only that
corner loaded. With several corners loaded, the fast model takes the slow
corner's clock to output, which would hide hold misses at the chip level.
The kit has one set of extraction rules, so the three SPEF files carry the
same parasitics. The mode SDCs are the project's constraints as OpenROAD
writes them after resolving them against the layout, so each port budget is
referenced to a register clock pin near the mean arrival. They serve flat
timing of the netlist with its SPEF. A chip that uses the Liberty models
writes its budgets in its own constraints.

The check holds the LEF to its database (size, every signal pin with its
shapes, the supply pins, the obstruction layers) and the models to the
block. At each corner it times 17 ports of the block from its own SPEF, with
the clock ideal at the pin and no budget, then times the same ports through
the model alone in OpenSTA, and the setup and hold slacks must agree within
10 ps. On run main8 every slack agreed within 5 ps at all three corners,
with the outputs loaded with 1 fF. A
copy of the views with one setup arc moved by 0.5 ns and one LEF pin removed
fails it (``make views-cases``).

Revision A and revision B
-------------------------

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - die width
     - 1871.04 um
     - 1737.12 um
   * - west and north pins
     - as listed
     - the same
   * - east pins
     - x = 1870.64 um
     - x = 1736.72 um, same heights and order
   * - TopMetal1 straps
     - 24 VDD, 25 VSS
     - 23 VDD, 23 VSS
   * - netlist
     - frozen RTL
     - the same RTL, sized, buffered and routed again, with scan chains
       stitched again
   * - sign-off configuration
     - ``signoff/lsu.toml``
     - ``signoff/lsu_revb.toml``, with a frozen comparison against revision A
   * - state
     - frozen RTL not yet routed; the earlier freeze routed and signed off
       OPEN (run main29)
     - not routed (placed and globally routed on earlier flows, runs rc7
       and rd22)

Open items
----------

The layout figures are those of run main29, the routed layout of the
earlier freeze, which differs from the frozen RTL in the SRAM pin
registers' reset and the reset synchronizers' multiplexers.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - setup at the slow corner
     - -0.886 ns in func (282 endpoints), met at typical and fast
   * - antennas
     - 1 net over the ratio
   * - slew and capacitance
     - one tied SRAM input over the slew limit, one buffer over its
       capacitance limit at the slow corner
   * - clock skew
     - ``clk`` port skew 0.599 ns at the slow corner against 0.5 ns
   * - revision B
     - not routed, not signed off, views not built
   * - strip check on revision B
     - not yet run on a final database. On the global-route database of run
       rc7 every item passed except the wires, which it cannot judge there.
       The GDS part has run only on revision A's GDS taken for revision B,
       which fails as it must, and on a copy of it cut at revision B's edge,
       which passes
   * - frozen comparison of revision B
     - logic does not hold while the scan chains are stitched again: 4,567
       changes against run rc7's global-route database. The first listed are
       the ``scan_out`` drivers and a flop whose scan input comes from
       another flop, and the rest were not inspected. Ports and pin order
       held
   * - load tables of the models
     - checked at their first point (1 fF) only. OpenSTA, as the project
       runs it, takes the larger of a port's load and its net's parasitic
       capacitance rather than their sum, so the block's own timing cannot
       judge the models at larger loads, where they part by about 5 ps per
       fF (run main8)
   * - other gaps
     - the gaps of the testbench, the reference model and placement, which
       do not change what the chip sees, are listed under Known gaps on the
       repository's front page

Pin offsets
-----------

.. include:: integration_pins.inc
