Run g1: the global router's layer range and Metal5 over the SRAMs
=================================================================

Every trial route since run r1 overflowed mostly over the SRAM rows
(``runs/q6.rst``). The congestion report of run b1 (the placement of run q7
after the clock tree, 27,241 overflows) put 5,910 horizontal overflows deep
inside the SRAM rows in gcells of zero capacity, for example::

   violation type: Horizontal congestion
           srcs: net:_04171_
           comment: capacity:0 usage:1 overflow:1
           bbox = (900.0000, 568.8000) - (907.2000, 576.0000) on Layer -

The SRAMs' LEF views block Metal1 to Metal4 and nothing above, and Metal5 is
the layer that the floorplan keeps for wires across them. The router's own
table showed 316,367 tracks of Metal5 capacity, about the share of the core
outside the SRAMs. Removing the Metal5 stripes of the SRAM grid changed that
by 77 tracks, so the stripes are not the cause. With TopMetal1 added to the
router's layer range, Metal5 rose to 466,002 tracks. The router therefore
gives its top layer no capacity over a macro.

``flow/fastroute.tcl`` now sets the range to Metal2 to TopMetal1 and takes
every TopMetal1 track away with an adjustment of 1.0, so that no guide uses
it, and ``flow/pre_detail_route.tcl`` sets the detailed router's range back
to Metal2 to Metal5. The floorplan check's layer item holds the routed
wires to Metal5.

Run g1 is the 30-round global route (``global_route -allow_congestion``,
two threads) of run q7's placed database, before and after the change:

.. list-table::
   :header-rows: 1

   * - layer range
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - wirelength (m)
   * - Metal2 to Metal5, 1 round
     - 4,301
     - 5,369
     - 11,065
     - 4,331
     - 25,066
     -
   * - Metal2 to TopMetal1 (none of it free), 1 round
     - 3,062
     - 175
     - 10,363
     - 974
     - 14,574
     -
   * - Metal2 to TopMetal1 (none of it free), 30 rounds
     - 31
     - 69
     - 1,652
     - 447
     - 2,199
     - 5.10

Of the 2,199 overflows left, 162 are in the channels and 12 in the west
band. About 1,700 are vertical, over the SRAM rows, where no layer runs
north to south, from nets that join two channels. The trial routes of runs
q1 to q8 and f2 were made with the old range, so their overflow figures
include the Metal5 artifact.
