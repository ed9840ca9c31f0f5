Run g2: chains, the new layer range and detailed routing
========================================================

Run g2 took the RTL of run m12 (25,054 logic cells) with the scan chains
of run s1, the global router's layer range of run g1 and the back end of
run b1 through placement, the clock tree, a 30-round global route and
detailed routing. Its placement repair was still bounded to 100 passes.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - overflow or markers
   * - placement
     - -6.70
     - -5,194
     -
   * - clock tree, after repair
     - -1.95
     - -1,057
     -
   * - global route after the tree
     -
     -
     - 15,701 (M2 175, M3 928, M4 10,821, M5 3,777)
   * - detailed route, rounds 0, 1 and 2
     -
     -
     - 93,113, then 58,215, then 54,918

The repair after the tree ran without a bound on its passes and took the
worst path from -7.05 ns to -1.95 ns, which led to the 3000 passes at
placement of run p7. The clock tree left 581 hold endpoints, which two
buffers repaired.

The global route after the tree overflowed 15,701 times against 2,199 in
the trial route of the same placement (run g1). Of those, 11,237 are
vertical over the SRAM rows, from 1,459 nets whose cells lie in two
different channels (``build/flow/g2``, counted from the placed database).
Only 17 of them join two channels through a scan input alone, so the
chains are not the cause. Most are nets of repair and tree buffers and of
unnamed logic between channels 2 and 3 and between channel 1 and the tag
channel. The detailed router then left more markers after each round than
run b1 did (45,446 after its third round), and the run was stopped in its
fourth round, at 1 h 35 min of routing. No GDS was written.
