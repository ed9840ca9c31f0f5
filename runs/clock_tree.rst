Clock tree, scan restitch and hold at the load pins
===================================================

Run main8 was routed with the tree builder's defaults. Its register leaves
arrived between 2.65 and 4.02 ns at the slow corner (sign-off's arrivals,
mean 3.09 ns), the port skew was 0.928 ns against 0.5, and hold repair put
2,283 delay cells into the layout, 246 of them driving more than one load.
Reading the tree of its final database showed why. The builder treats the
133 clock gates as macros and builds them a tree of their own, whose long
branches it then matches by seven buffers in a row ahead of the register
tree. About 85 clock nets span more than 300 um, some over 1,000 um.

Runs ct0 to ct7 build the tree on run main9's placement with the flow's
hooks and nothing else (no timing repair), at two threads each, and read
the register clock pins with placement parasitics at the slow corner.

.. list-table::
   :header-rows: 1

   * - run
     - builder settings (all with clusters of 8 and a buffer every 100 um)
     - register leaves on ``clk``: min / mean / max (ns)
     - standard deviation (ns)
     - clock nets over 300 um
   * - ct0
     - defaults of the flow of run main9
     - 2.509 / 2.751 / 3.278
     - 0.115
     - 85
   * - ct1
     - ``-balance_levels``
     - the same as ct0
     - 0.115
     - 85
   * - ct2
     - ``-balance_levels``, clusters at most 60 um across
     - 2.510 / 2.738 / 3.097
     - 0.109
     - 85
   * - ct3
     - leaf clusters in two levels
     - 2.495 / 2.762 / 3.060
     - 0.078
     - 88
   * - ct4, ct5, ct6
     - ct3 with ``-obstruction_aware``, three levels, or an unbalance ratio of 0.6
     - the same as ct3
     - 0.078
     - 88
   * - ct7
     - ct3 with the clock gates clustered 8 to a buffer within 100 um
     - 2.327 / 2.613 / 2.850
     - 0.061
     - 82

The flow takes ct7's settings. About 80 long clock nets remain: gated
trees whose flops the placer spread over the west band (a store-buffer
entry's 38 payload flops over 600 to 800 um) and the upper levels of the
gates' tree.

Two more changes follow the tree. Each scan chain is stitched again so
that it runs through one leaf net's flops before it moves on, and hold
misses get a delay cell at the failing pin before the flow's own repair
runs. Runs ck1 and ck2 are the tree stage of the flow with all of it
(commits 1d262b1 and 50e06f2, whose messages call them c1 and c2), at
eight threads on run main9's placement.

.. list-table::
   :header-rows: 1

   * - item
     - run main9 (flow of 268202c)
     - run ck1
     - run ck2
   * - scan links within one leaf net
     - not counted
     - 3,868 of 5,007
     - 3,868 of 5,007
   * - hold cells of the tree stage
     - 602, at the drivers
     - 317, each at its failing pin, and 3 from the flow's repair
     - the same
   * - setup before the stage's repair (ns)
     - -1.99, TNS -102
     - -1.56, TNS -39
     - -1.56, TNS -39
   * - SRAM clock lead, slow corner, placement (ns)
     - 1.20
     - 1.03, one delay cell overshot
     - 1.11
   * - stage time
     - 4 min 35 s
     - about 4 min
     - about 4 min

In run ck1 the SRAM branch took one ``sg13g2_dlygate4sd2_1`` and its lead
fell from 1.42 to 1.03 ns, under the 1.07 ns that the Clock plan derives,
and the clock group report failed it. The branch now takes a cell only
where the lead stays at 1.07 ns or more, and tries the next smaller one
otherwise (run ck2: ``sg13g2_dlygate4sd1_1``, 1.11 ns). Run main10 goes on
from run ck2's tree.

On run ck2's tree database the restitched chains shift a pattern through
all eight chains (``make scan-sim`` on its netlist, after the copy with
chain 3 opened failed as it must), and the floorplan check passes with its
chains item (5,015 flops on chains, seven ``clk`` chains of 700 and one
``pclk`` chain of 115).

The clock group report had extracted the routed wires without reading them
back, so its routed figures were those of bare pins. Read back, run main8's
final database gives:

.. list-table::
   :header-rows: 1

   * - group (run main8, func, slow corner)
     - mean (ns)
     - min to max (ns)
     - largest distance from the mean (ns)
   * - register leaves on ``clk``
     - 2.993
     - 2.554 to 3.853
     - 0.860
   * - port registers on ``clk``
     - 2.942
     - 2.591 to 3.679
     - 0.737
   * - ``pclk`` registers
     - 1.452
     - 1.428 to 1.482
     - 0.030
   * - SRAM clock pins
     - 1.823
     - 1.721 to 1.842
     - 0.102

The SRAM lead of run main8 is thus 1.17 ns at the slow corner, 0.80 ns
typical and 0.60 ns fast, not the 0.82 ns recorded before. The sign-off
clocks check, which times each register on its own, gave that layout's
port skew as 0.928 ns.

Not run: an own trunk from the pin to the channels and bands, and any
setting on a routed layout before run main10.
