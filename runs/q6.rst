Runs q1 to q6: the restructured RTL on a wider west band
========================================================

The restructured RTL drives every SRAM pin from a flop, corrects all eight
captured words in parallel and selects the head of the held-store buffer a
cycle ahead. At ``STORE_ENTRIES = 12`` it synthesized to 25,348 logic cells
(run n12, ``runs/synthesis.rst``). Runs q1 to q6 took that netlist through the
floorplan and placement of run c1 and a trial global route of the placed
database (10 rounds). Run q6 is the flow as committed::

   make -f flow/flow.mk flow-ci FLOW_RUN=q6
   make -f flow/flow.mk flow-cases flow-report flow-paths FLOW_RUN=q6
   make -f flow/flow.mk flow-grt FLOW_RUN=q6 SETUP_SLACK_MARGIN=-20 SKIP_INCREMENTAL_REPAIR=1

Outline from the measured area
------------------------------

On the outline of the estimate (520,000 um2) the floorplan check of run q1
failed::

   FAIL utilization: 49.2% of the core less the SRAMs (544835 um2 of cells), target 47% within 1 point

``CELL_AREA_UM2`` is now the measured 544,835 um2, which gives a core of
1830.72 x 1152.90 um (1.588:1), 45.6 um wider than before. Revision B takes
the same cells to 54% in a core 1700.64 um wide, a cut of 130.08 um.

West band
---------

The east band of revision A is 257.9 um at a west band of 340 um, so it can
give 87.8 um and still keep 40 um after the cut. ``flow/plan.tcl`` now sets the
west band to 420 um, so the macro field starts at x = 430.08 um. Every north
pin stays west of it (the last at x = 271.7 um) and within the western 85% of
revision B. The revision B east band is 47.7 um, and ``flow/outline.tcl`` now
fails an outline that leaves less than 40 um there in either revision, so an
area at freeze under about 540,000 um2 will stop it until the band is narrowed
again.

Runs q2 and q3 compare the two bands on the new outline:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - WNS (ns)
     - TNS (ns)
   * - q1
     - outline of the estimate, west band 340 um (fails utilization)
     -
     - -4.10
     - -4,765
   * - q2
     - measured outline, west band 340 um
     - 29,683
     - -5.50
     - -2,285
   * - q3
     - measured outline, west band 420 um
     - 10,457
     - -4.89
     - -4,408
   * - q4
     - q3 with a 70% partial blockage east of the tag rows
     - 9,428
     - -5.38
     - -8,800
   * - q5
     - q3 with the SRAM input flops at the west band's edge
     - 16,755
     - -4.82
     - -5,727
   * - q6
     - q3 as committed (same result)
     - 10,457
     - -4.89
     - -4,408

The wider band took two thirds of the overflow away. With 286,000 um2 of cells
it is the only change among these that let the west units stay west: the east
band fell to 102,000 um2 (24,000 of it APB registers).

Two placement ideas did not pay. Run q4 blocked part of the space east of the
tag rows, which lies between channels 1 and 2. The overflow changed within the
spread of these runs, TNS doubled, and that space is where the APB registers
must go in revision B, so the flow leaves it open. Run q5 put every flop that
drives SRAM inputs at the west band's edge, next to the logic that loads it,
instead of beside its SRAMs. Repair then buffered the long nets to the pins,
the buffers landed between the channels again, and 20,000 um2 of held flops
pushed more west logic east. The flow keeps the rule of run c1: a flop goes
beside its SRAMs when they face one channel, and is left to the placer when
they face two.

Setup repair
------------

Repair at placement took run q6 from -10.26 ns to -4.89 ns (4,408 ns of TNS)
and took 116 rebuffer cells out of chains. The groups that remain need the RTL.
The worst were the background checker's write-back (-4.89 ns, 23 levels),
``m_req_we`` into the store buffer (-3.85 ns) and the held-store match
(-3.76 ns). ``runs/rtl_paths.rst`` lists those of the current RTL (run q7).
At the fast corner the worst hold is
-0.755 ns before the tree. Cell area after repair is 601,103 um2.

Global route
------------

The flow's own global route after the clock tree (setup repair held off with
``SETUP_SLACK_MARGIN=-20``, hold repaired with 982 buffers) did not finish. It
ran its 30 rounds ten times, each time after taking the non-default rule off
more clock nets::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_data_array.g_capture\[1\].gated_clk

and was stopped after 40 minutes. Its reports every five rounds listed 20,700
to 26,800 overflows at rounds 5 to 20 and about 50,000 at round 25. At round
20 of the last pass (row q6g of the table, ``build/flow/q6/grt_round20.rpt``) the 21,217 overflows
lay as in the trial route, twice as many: 10,100 vertical and 6,100 horizontal
over the SRAMs, 4,300 in the channels (1,950 of them in the tag channel, whose
clock nets now need room too) and 290 in the west band. The channels
therefore do not yet route without overflow.

The pictures of run q6's placement and of its trial route, from ``make -f
flow/flow.mk flow-picture FLOW_RUN=q6 PICTURE_ODB=build/flow/q6/results/ihp-sg13g2/lsu/base/3_place.odb
PICTURE_ROUTE=1 PICTURE_ITERATIONS=10`` (placement density in 25 um squares,
and routing congestion):

.. image:: q6_layout.png
   :alt: q6 placement density: full west band, light channels, empty column gaps

.. image:: q6_congestion.png
   :alt: q6 routing congestion after the trial route

What is left
------------

Of the 10,457 overflows of the trial route, 6,400 are vertical and 2,100
horizontal over the SRAMs, 1,700 in the channels and 70 in the west band. The
nets behind the vertical ones join channel 1 to channel 2: the data array's
shared row and write-data flops and their buffers (about 1,300) and the D
stage's way select (about 4,000). Both are RTL structure, which the next
RTL regrouped (runs q7 and q8 below). The 602 west pins and the west band's
own routing are not among them.

RTL grouped by channel, runs q7 and q8
--------------------------------------

The RTL then gave each channel its own SRAM input registers and its own
hit-way word, ORed in the west band (run m12 in ``runs/synthesis.rst``, 25,054
logic cells). Run q7 placed it with the flow as committed::

   make -f flow/flow.mk flow-ci FLOW_RUN=q7
   make -f flow/flow.mk flow-report flow-paths flow-picture FLOW_RUN=q7 \
     PICTURE_ODB=build/flow/q7/results/ihp-sg13g2/lsu/base/3_place.odb PICTURE_ROUTE=1 PICTURE_ITERATIONS=10

The floorplan check measured 548,457 um2 (47.3%), so the outline of 544,835
um2 stands. With its own registers each channel now has 1,022 flops placed
beside its SRAMs, against 820.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - WNS (ns)
     - TNS (ns)
   * - q6
     - RTL before the grouping
     - 10,457
     - -4.89
     - -4,408
   * - q7
     - RTL grouped by channel, flow as committed
     - 11,202
     - -6.58
     - -4,411
   * - q8
     - q7 with the SRAM input flops at the west band's edge
     - 25,246
     - -5.26
     - -6,798

The grouping did not lower the overflow. In run q7 6,200 vertical and 2,800
horizontal overflows lie over the SRAMs. Most vertical ones are nets of
unnamed logic between channel 2 and the area east of the tags (1,200), the
TCM channel and channel 2 (1,000), and channels 1 and 2 through that area
(900), and about 500 are the nets into the per-channel ``row_q`` and ``din_q``
registers from the shared encoder and address logic, which the placer puts
between the two channels. Run q8 moved every SRAM input register to the west
band's edge again, so that this logic would sit there. The register nets then
ran the length of the channels, the horizontal overflow over the SRAMs rose
from 2,800 to 9,500, and the flow keeps the rule of run c1.

The worst path moved to the TCM response (``runs/rtl_paths.rst``). Run q7 was
not taken through the clock tree and global route.

.. image:: q7_layout.png
   :alt: q7 placement density

.. image:: q7_congestion.png
   :alt: q7 routing congestion after the trial route

CI path
-------

From a clean run folder (run q5, same stages) ``make -f flow/flow.mk flow-ci``
took 10 min 35 s on 8 threads, synthesis included, and ``flow-cases`` 1 min
33 s, with every bad case failing its check. The setup repair is 5 min of it.
On the RTL grouped by channel (run q7) the stages after synthesis took 6 min
38 s.

Not run: detailed routing, antenna repair, the power grid's drop, revision B
at the new width, and sign-off timing with extracted parasitics.
