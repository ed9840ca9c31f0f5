Run s1: scan chains stitched after global placement
===================================================

Run s1 took the RTL of run q7 (25,054 logic cells at ``STORE_ENTRIES = 12``)
through the CI path with the chains stitched, then ran both simulations and
the early sign-off on its placed database::

   make -f flow/flow.mk flow-ci FLOW_RUN=s1
   make -f flow/flow.mk flow-cases flow-report FLOW_RUN=s1
   make scan-sim FLOW_RUN=s1
   make reset-sim
   signoff run signoff/lsu.toml --early build/flow/s1/results/ihp-sg13g2/lsu/base/3_place.odb --out build/signoff/early

Chains
------

Until this run the scan data inputs were left open and ``scan_out`` stayed
tied low. ``flow/stitch.tcl`` now runs in the hook after global placement. It
finds each scan flop's clock port through the clock gates, splits the 4,727
``clk`` flops into seven groups of equal count by cutting the placed area in
proportion, and chains each group in a serpentine. The 115 ``pclk`` flops form
chain 7. None of the 14 synchronizer first stages ends a chain, and each
``scan_out`` tie cell becomes a buffer from the last flop::

   [INFO FLW-0973] chain 0 on clk: 675 flops
   [INFO FLW-0973] chain 4 on clk: 676 flops
   [INFO FLW-0973] chain 7 on pclk: 115 flops

The floorplan check traced every chain on the placed database::

   PASS chains: 4842 flops on chains, 0 on none
   PASS chains: clk chains of 675 675 675 675 676 675 676 flops, a spread of 1

The shift simulation of the placed netlist passed on every chain, after its
copy with chain 3 opened in the middle had failed on chain 3 alone::

   SCAN SHIFT FAIL chain 3: 128 of 128 bits wrong after 675 flops
   SCAN SIM PASS: +length0=675 +length1=675 +length2=675 +length3=675 +length4=676 +length5=675 +length6=676 +length7=115

The chains take about 108 mm of wire, counted from flop centre to flop centre
on the placed database, without the links to the ports.

Timing and area
---------------

The chains cost nothing measurable at placement. Run q7 placed the same
netlist without them.

.. list-table::
   :header-rows: 1

   * - figure at the slow corner, func
     - run q7
     - run s1
   * - WNS on clk
     - -6.582 ns
     - -6.546 ns
   * - TNS
     - -4,410.7 ns
     - -4,378.9 ns
   * - hold, before the clock tree
     - -0.758 ns
     - -0.713 ns
   * - placed cell area
     - 597,270 um2
     - 597,908 um2

The early sign-off passed (lock, sdc, constrained, exceptions), and the
floorplan check's utilization stayed at 47.3%.

Not run
-------

No trial global route was run, so the routing cost of the chain wire is not
known. Hold on the shift paths is repaired and judged only after the clock
tree, which this run did not build.
