Run f2: channel fences in global placement
==========================================

Runs q6 and q7 left most of their trial-route overflow over the SRAM rows,
from nets that join two channels through cells that the global placer puts
between them (``runs/q6.rst``). Run f2 tried to keep such cells out of the
macro field. Before global placement each cell was given to the channel
whose SRAM registers lie nearest to it in the logic graph (forward from the
captures, backward from the SRAM pin registers, at most 12 cells deep), if
every other channel was at least 3 cells further. Each channel, together
with its two SRAM rows, became an exclusive region of
``odb::dbRegion_create`` for its own cells, and the tag channel with the
space east of the tags one for the tag and APB logic. The fences were taken
off after global placement, before repair and legalization. The netlist
was that of run q7 (25,054 logic cells), without scan chains.

The regions took 1,903, 1,896 and 2,228 cells (34,000 to 38,000 um2) in the
three channels and 2,888 (46,800 um2) in the tag region. The first attempt
fenced each channel alone, and the global placer then stopped at its
iteration limit with the channels' overflow at 2.15::

   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.

A channel of 75 um is thinner than the placer's bins, so the regions took in
their SRAM rows, and the placement converged (region placement finished at
iterations 834 to 869).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - trial-route overflow
     - wirelength (m)
   * - q7
     - -6.58
     - -4,411
     - 11,202
     - 4.79
   * - f2
     - -9.18
     - -9,105
     - 72,889
     - 5.93

Every figure got worse. The picture of the placement shows why: with the
cells that join two channels held out of the field, the west band filled
to nearly 100% and its own routing overflowed on every layer, while the
channels stayed half empty. The west band cannot take that logic at this
width, so the fences are not part of the flow. The trial route was 10 rounds
of ``global_route -allow_congestion`` on the placed database, as for q7.
