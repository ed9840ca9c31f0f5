Runs p0 to p5: keep-outs and capture flops in the channels
===========================================================

These runs placed the netlist of run ci (``STORE_ENTRIES = 12``, 27,502 logic
cells) on the revision A outline of run r1 and judged each floorplan by a trial
global route of the placed database (``flow/picture.tcl``, 10 rounds unless
noted). Run p0 is the flow of run r1 unchanged, so it is the reference for the
others::

   make -f flow/flow.mk flow-place FLOW_RUN=p0
   make -f flow/flow.mk flow-picture FLOW_RUN=p0 PICTURE_ODB=build/flow/p0/results/ihp-sg13g2/lsu/base/3_place.odb \
     PICTURE_ROUTE=1 PICTURE_ITERATIONS=10

Cause
-----

The global router reported in run p0::

   Metal2          205919        141620           68.77%             2 / 10 / 9905
   Metal3          244123        211451           86.62%            10 /  2 / 22138
   Metal4          210903         97325           46.15%             2 /  7 / 15262
   Metal5          240143        138022           57.47%             8 /  1 / 18340

Of the 44,613 overflows that the congestion report lists (it stops at 20,000
gcells), 20,026 are vertical and 15,608 horizontal over the SRAMs, where no
vertical track exists and Metal5 is the only horizontal layer. The channels hold
6,400, the west band 280.

The placer had filled every free row to the same density. The west band took
225,000 um2 of the 580,000 um2, the east band 125,000 um2 (with 23,000 um2 of
APB registers, the rest store buffer, pipeline and decode), and the column gap
beside the SRAMs 11,700 um2. Repair had buffered 274 of the 580 SRAM outputs,
and of the 306 capture flops still wired straight to their SRAM, 276 sat over
50 um from its pins, up to 354 um. Every cell in a channel or the
column gap whose nets reach another channel needs a vertical wire across an
SRAM row, and every west-band cell in the east band a horizontal one.

Fix
---

The floorplan now places three kinds of blockage, found from the SRAM rows as
placed (``flow/keepouts.tcl``, rules in ``flow/plan.tcl``):

- a hard blockage over each 8 um back-to-back gap where SRAMs face each other,
- a hard blockage over the column gap beside each SRAM row, which leaves the
  gap to vertical wires between channels 2 and 3,
- a partial blockage of 70% over the eastern 70% of each channel, where only
  the capture and decode logic of its SRAMs belongs. The western 30% stays open
  to the west band's logic.

Every flop on a net to SRAM pins that face one channel is placed by query beside
those pins and held there through global placement (``flow/capture.tcl``), then
released for repair and legalization (``flow/release.tcl``)::

   [INFO FLW-0952] 580 of 580 flops placed beside their SRAM pins, 10.8 um away at most

A trial of the three kinds in global placement alone gave these densities in a
channel: hard 2.6%, partial at 30% 13.1%, soft 2.1%. So the global placer keeps
cells out of soft blockages as well. The detailed placer takes every blockage
that is not soft as hard: with the partial ones in place it stayed in its first
step for over four minutes and was stopped::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

The partial blockages are therefore turned soft once global placement is done,
and the detailed placer then took 2 s.

Over the SRAMs only Metal5 is free and Metal4 carries little but the bands'
vertical wires, so the global router now keeps 85% of their tracks and 70% of
Metal2 and Metal3 (``flow/fastroute.tcl``), instead of 70% of all four.

Results
-------

Runs p1 to p3 predate the setup repair at placement (run c1), runs c1, p4 and
p5 include it. WNS is at the slow corner on the placed database.

.. list-table::
   :header-rows: 1

   * - run
     - change against p0
     - overflow
     - WNS (ns)
   * - p0
     - none (flow of run r1)
     - 65,645
     - -17.26
   * - p1
     - keep-outs and capture flops
     - 43,103
     - -19.23
   * - p1 (30 rounds)
     - as p1
     - 51,761
     -
   * - p1 (30 rounds, adjustment)
     - as p1, Metal4 and Metal5 at 0.15
     - 36,151
     -
   * - p2
     - p1 at ``PLACE_DENSITY = 0.70``
     - 58,024
     - -20.79
   * - p3
     - p1 with a west band of 386.4 um
     - 46,690
     - -22.16
   * - c1
     - p1 with the adjustment and setup repair
     - 30,581
     - -11.11
   * - p4
     - c1 with the western half of each channel open
     - 32,036
     - -10.97
   * - p5
     - p4 at ``PLACE_DENSITY = 0.65``
     - 37,191
     - -9.70

   * - p6
     - c1 with the cells that join two channels moved to the west band
     - 194,864
     - -16.82

More rounds of the router did not lower the overflow, so it is set by the
placement. A denser west band (p2), a wider one (p3) or wider channel mouths
(p4, p5) gave no gain within the spread of these runs, and the flow kept the
configuration of run c1. With the smaller restructured RTL a wider west band
did pay (runs q1 to q6).

.. list-table::
   :header-rows: 1

   * - cell area by region (um2)
     - p0
     - c1
   * - west band
     - 225,000
     - 236,000
   * - data and TCM channels
     - 148,000
     - 133,000
   * - tag channel
     - 36,700
     - 34,400
   * - east of the tags
     - 32,700
     - 32,000
   * - east band
     - 125,000
     - 145,000
   * - column gap beside the SRAMs
     - 11,700
     - 0

What is left
------------

In run c1 the listed overflow is 10,800 vertical and 10,800 horizontal over the
SRAMs, 5,400 in the channels and 400 in the west band. Sorted by where the pins
of the overflowing nets lie, the largest groups are:

- vertical, TCM channel and channel 2 (1,959), channels 1 and 2 (936), channel
  2 and the tag channel (675): select and enable nets broadcast to the
  multiplexers of one bit in several channels, and SRAM inputs shared between
  ways 0 and 1 and ways 2 and 3, whose driver the placer puts between them;
- horizontal, west band and the area east of the tags (1,699), west and east
  bands (1,276): west-band logic that found no room nearer.

The second group is one of size. The netlist has 580,000 um2 of cells. The
west band holds 255,000 um2 at the placement density of 0.65, and the west
units alone measured 353,000 um2 in run h1p, so they spill into the channels
and the east band whatever the blockages. The first group is one of structure:
the global placer's wire length does not know that no vertical wire crosses an
SRAM row, so a cell whose nets reach two channels at one x lands between them.
A flop for each channel (or SRAM) on the shared SRAM inputs keeps those nets in
one channel, where ``flow/capture.tcl`` places the flop beside its pins.

Run p6 tried the placement side of the first group. After global placement, a
hook moved every cell in the macro field whose inputs came from two channels,
or whose output went to two, to the west band's edge (935 cells, 22,700 um2),
and left the rest where the placer had put it. Their inputs then ran the length
of the channels: the wire length after legalization rose from 3.42 m (run c1) to 4.87 m
and Metal3 was asked for 119% of its tracks::

   Metal3          244123        289766          118.70%            16 /  2 / 79791

The hook was dropped. Such cells have to be grouped by the RTL (one result per
channel into the west band) rather than moved after placement.

Pins and the west band
----------------------

The 602 west pins take 1,138 um of the 1,152.9 um edge (0.52 pins per um, one
for every 4.5 Metal3 tracks), and the west band's own overflow stayed under 400
in every run, so the pins and the band's routing are not what overflows.

Not checked here: the clock tree, global route after it, timing at the fast
corner and the revision B outline of these placements.
