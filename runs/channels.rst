Runs k1 to k10: keeping logic out of the channels
=================================================

Run main overflowed 7,286 times in the global route after the clock tree,
and its detailed route ended with 15,192 markers, 13,673 of them over the
SRAM rows (Metal4 and Metal5 shorts and spacing). We read the congestion
report of run main by region::

   2013 vertical over data way 2      1225 vertical over data way 3
    862 vertical over tags 2/3         853 vertical over tags 0/1
    343 horizontal in channel 2        295 horizontal in the tag channel

Of the 526 nets with global-route guides on Metal2 to Metal4 over an SRAM,
287 had pins in two channels. Most of those pins belonged to gates that the
placer had put in the western 30% of each channel, which the floorplan
left open to the west band's logic: the write-data encoders feeding the
channels' pin registers, and the ORs of the channels' read results. The
rest belonged to nets with pins in one channel and a band, whose route left
a crowded channel for Metal5 over an SRAM row and dropped back across it.

Every run below is the current RTL through synthesis, placement with
repair, the clock tree and the global route of the flow (10 rounds), on
the outline of the measured 562,591 um2, six or four threads. Figures are
the worst setup slack after placement repair and after the tree (slow
corner, func) and the global-route overflow after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - place density
     - channels
     - east of the tags
     - Metal2 / Metal3 adjustment
     - placed WNS / TNS (ns)
     - WNS after the tree (ns)
     - overflow
   * - main
     - 0.60
     - 70%, western 30% open
     - open
     - 0.3 / 0.3
     - -1.79 / -2,450
     - -2.24
     - 7,286
   * - k1
     - 0.60
     - 50%
     - open
     - 0.3 / 0.3
     - -2.89 / -580
     - -3.18
     - 3,436
   * - k4
     - as k1
     - 50%
     - open
     - 0.2 / 0.15
     - as k1
     - as k1
     - 1,906
   * - k3
     - 0.60
     - 50%
     - 50%
     - 0.3 / 0.3
     - -3.48 / -2,695
     - -3.91
     - 2,025
   * - k5
     - as k3
     - 50%
     - 50%
     - 0.2 / 0.15
     - as k3
     - as k3
     - 1,039
   * - k6
     - as main
     - as main
     - open
     - 0.2 / 0.15
     - as main
     - as main
     - 5,272
   * - k7
     - 0.70
     - 50%
     - 50%
     - 0.2 / 0.15
     - -1.89 / -695
     - -2.17
     - 2,180
   * - k8
     - 0.60
     - 60%
     - 60%
     - 0.2 / 0.15
     - -2.74 / -710
     - -3.06
     - 2,132
   * - k9
     - 0.80
     - 50%
     - 50%
     - 0.2 / 0.15
     - -1.72 / -1,435
     - -2.75
     - 5,446
   * - k10
     - 0.70
     - 40%
     - 40%
     - 0.2 / 0.15
     - -2.39 / -3,633
     - -2.78
     - 1,308

Runs k4, k5 and k6 repeat only the global route of runs k1, k3 and main.
The global router reads its layer adjustments at the floorplan, so those
three set them again before routing.

Closing the channels' open part took the overflow over the west column of
SRAMs from about 3,700 to about 600 (run k1), and the space east of the tag
rows, which then filled, sent its logic into channel 2 across data way 2
(1,204 overflows there in run k1, 569 with that space at half density in
run k3). Held to half density, the channels leave more logic to the bands,
and at a placement density of 0.60 that logic spread out and timing lost
1 to 1.7 ns. A density of 0.70 brought it back (run k7). The flow now takes
the settings of run k7.

Run k2 tried a script after global placement instead: every net with pins
in two channels kept the channel with most of its pins, its other cells
were moved to the nearer band at their pins' mean height and held there,
and global placement ran again around them, three rounds in all (1,150 to
1,550 cells moved). Its overflow rose to 6,717, because the moved cells sent
their wires along the channels, which were already full, and TNS fell to
-6,060 ns. The script is not in the flow.

What is left in run k7 is mostly vertical over data way 2 (506) and over
data way 3 (414), from nets between the bands and the channels that leave a
full channel for Metal5 over an SRAM row. The channels carry about 250 to
320 east-west nets at any cut, against about 290 tracks that the router
can use there, so they stay close to full.

Detailed routing of run k5 (1,039 overflows, four threads) went from 44,965
violations after round 0 to 25,055, 23,439 and 5,033 after rounds 1 to 3,
against 47,641 to 39,510 for run main. The antenna round that followed
rerouted with the same four rounds and left 11,919, so the flow now routes
six rounds and leaves the antenna round out (``flow/config.mk``). The run
was stopped there, before fill and GDS.
