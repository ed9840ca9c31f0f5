Run main21: clock wires estimated at their routed capacitance, and a repair after the global route's last pass
===============================================================================================================

Run main20d's routed clock spread the register leaves over 1.62 ns at the
slow corner (``runs/main17.rst``), and its worst setup path was a net that
the global-route stage's last incremental pass had sent round congestion.
This record reads where both come from, on run main20's tree database
(``4_cts.odb``), its global route and run main20d's extraction, and puts
the fixes into the flow for run main21. The analysis scripts load a
database, estimate or read back the extraction, and list the clock arrival
at every register clock pin at the slow corner with
``flow/clock_arrival.tcl``; they are not part of the flow and are not
committed.

Where the register arrivals spread
----------------------------------

The same 4,900 ``clk`` register pins, at three stages of run main20 (the
115 ``pclk`` registers left out). The global-route estimate reroutes the
tree database as the global-route stage does and estimates with
``flow/layer_rc.tcl``; it reads about 0.7 ns later than the extraction on
every path, but its arrivals follow the routed ones (correlation 0.92 over
the 5,015 register pins), so the spread of a tree can be judged at the
global route.

.. list-table:: register clock arrivals, slow corner (ns)
   :header-rows: 1

   * - parasitics
     - mean
     - least
     - most
     - standard deviation
     - pins beyond 0.5 ns of the mean
   * - tree database, placement estimate
     - 3.368
     - 2.943
     - 3.814
     - 0.116
     - 0
   * - global-route estimate
     - 3.885
     - 3.139
     - 5.464
     - 0.417
     - 1,132
   * - extraction of the route (run main20d)
     - 3.173
     - 2.584
     - 4.206
     - 0.252
     - 291

The tree builder balanced the tree on its estimate; the spread comes in
with the route. By region (the field cut into four slabs at the middles
between the channels, each split into its part of the west band, its
channel and its part of the east band), the routed means run from
2.70 ns in the east band of the southern slab to 3.57 ns in the east band
of the northern one, where the placement estimate had 3.27 to 3.42 ns in
every region.

Two things move the arrivals between estimate and route. Per clock net,
the extraction of run main20d over the tree database's estimate of the
same net (``report_net``, wire capacitance, 964 nets above 0.02 pF):

- Most clock nets come out shorter than estimated: 0.78 at the median,
  0.66 to 0.96 between the tenth and ninetieth percentiles. The 1.58
  taken up for signal nets (``runs/main17.rst``) overstates clock nets,
  which the global router routes straight. ``clknet_3_1_1_clk``, whose
  net reaches the south-east leaf buffer of the pseudo-LRU trees 1,080 um
  from its driver,
  is estimated at 0.291 pF and extracts at 0.216 pF, and those registers
  are the earliest of the route (2.584 ns, estimated 3.289 ns).
- Thirteen nets come out at 1.6 to 5.1 times their estimate, and each
  joins a driver and loads on two sides of an SRAM row, where no layer
  runs north to south. ``clknet_2_3_0_clk_regs`` (driver at 1378.6,
  495.2 um, load at 1375.2, 722.0 um, across data way 2) extracts at
  0.264 pF against 0.052 pF; ``clknet_5_27_0_clk_regs`` and
  ``clknet_6_55_0_clk_regs``, which cross the tag rows and data way 1
  into channel 1, at 0.292 and 0.333 pF against 0.084 and 0.120 pF.
  These three lie on the clock path of ``u_data_array.din_q[59]``, the
  latest register of the route (4.206 ns, estimated 3.520 ns).

Run tr1: a trunk of region roots (not kept)
-------------------------------------------

To keep every tree net within one region, run tr1 put a root buffer
(``sg13g2_buf_16``) in front of the ``clk`` sinks of each of the twelve
regions before the tree: the roots of the west band parts and of the
channels in the west band, a channel's at its west end, and the root of
an east band part at its channel's east end, hung on the channel's root.
The builder skipped those nets at first (``CTS-0105``, a net that already
has a clock buffer) until the roots were made netlist cells. It then built
the regions' trees and put in 190 delay buffers (52 in run main20), but
did not balance the regions or, within each region, the gated trees
against the registers on the root: on its own placement estimate the
arrivals spread from 2.32 to 5.27 ns (standard deviation 0.610 ns, 2,371
pins beyond 0.5 ns of the mean), with two groups in every region (tag
channel: 2.94 ns at the first quartile, 3.81 ns at the median). The global-route
estimate read a standard deviation of 0.621 ns, and the repair after the
tree put in 358 hold buffers. The trunk is not kept; a trunk needs a
balance across its regions that the tree builder does not give.

Run tr2: clock wires at their routed capacitance
------------------------------------------------

``flow/layer_rc.tcl`` now estimates clock nets with 1.23 times the
platform's clock value (0.78 times 1.58) and keeps 1.58 for signal nets.
Run tr2 is run main17's placement with that tree stage, at one thread:

.. list-table:: register clock arrivals, slow corner (ns)
   :header-rows: 1

   * - run, parasitics
     - mean
     - standard deviation
     - pins beyond 0.5 ns of the mean
   * - main20, tree database, placement estimate
     - 3.368
     - 0.116
     - 0
   * - tr2, tree database, placement estimate
     - 3.036
     - 0.104
     - 0
   * - main20, global-route estimate
     - 3.885
     - 0.417
     - 1,132
   * - tr2, global-route estimate
     - 3.724
     - 0.340
     - 633

The spread at the global route shrinks by a fifth and the insertion delay
by 0.16 ns; the regions keep their order (east band of the southern slab
earliest at 3.37 ns, east band of the northern slab latest at 4.32 ns),
since the nets across the rows are still there. The SRAM branch took one
``sg13g2_dlygate4sd2_1`` and leads by 1.313 ns on the placement estimate.

Repair after the global route's last pass
-----------------------------------------

In run main20 the global-route stage's last incremental pass, after its
timing repair, overflowed in the tag channel, and the net of
``place20822`` (``sg13g2_buf_2``) went from the tag channel to the east
band round the die's north edge: 1.012 pF, and -5.91 ns on the stage's
final estimate. Routed again in full from that database (run main20's
``5_1_grt.odb``, the stage's own arguments), the global route had no
overflow, that net took 0.243 pF, and the worst setup slack read
-3.68 ns, with 20 pins over the slew limit. The flow now repairs slew
and capacitance on the stage's final route with the flow's margins and
routes the changed nets again (``flow/post_global_route.tcl``).

Run main21
----------

Run main21 is run main17's placement taken from the tree stage on by the
flow of commit d0a5d2e (clock nets at 1.23, the repair after the global
route's last pass), tree and global route at eight threads pinned to
eight cores, detailed route and its repair round at fourteen::

   cp -a build/flow/main17 build/flow/main21     # then remove stages 4 onward
   make -f flow/flow.mk orfs-do-cts orfs-do-5_1_grt FLOW_RUN=main21 FLOW_CPUS=0-7 NUM_CORES=8
   make -f flow/flow.mk orfs-do-5_2_route orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc \
     orfs-do-finish orfs-do-gds FLOW_RUN=main21 FLOW_CPUS=0-13 NUM_CORES=8

Its tree is run tr2's (the same counts in every step of the tree stage's
log). The first global route after it has no overflow (demand 546,222,
4.80 m). The setup repair on the global route began at -5.01 ns on 2,687
endpoints and ended at -4.64 ns on 711 after 2,531 iterations and 1,529 s,
held at ``u_bg_check.wb_data[21]`` from its first 800 iterations on; the
bound of 600 iterations did not hold, as in run main20. Its last
incremental route left 37 slew and 4 capacitance violations, and the
repair after it none. (Run main21's copy of ``flow/post_global_route.tcl``
printed the worst slack in seconds, as -0.000 ns; the committed script
prints it in ns, and the figures here come from a report on the stage's
database.) On the stage's final database, with the stage's
estimate, setup reads -2.82 ns (TNS -852 ns) and hold +0.015 ns. The
worst path runs from ``u_data_array.g_capture[2].word_q[27]``, whose gated
clock arrives at 4.36 ns through ``clknet_3_6_1_clk`` (0.447 pF, a net
across a row), to ``u_pipe.rsp_check[0]``, whose clock arrives at
3.40 ns: 0.95 ns of the miss is skew.

Run main22: the balance in the global-route stage
-------------------------------------------------

Run main22 is run main21's tree database taken through the global-route
stage of commit a1d7dd2, on one thread pinned to one core (the other
fourteen ran run main21's detailed route)::

   make -f flow/flow.mk orfs-do-5_1_grt FLOW_RUN=main22 FLOW_CPUS=14 NUM_CORES=1

The balance's own log (``FLW-0946`` to ``FLW-0948``), register arrivals
on its global route with the clock nets' capacitance:

.. list-table::
   :header-rows: 1

   * - step
     - target (ns)
     - delay cells
     - registers (ns)
     - beyond 0.5 ns of the mean
   * - before
     -
     -
     - 2.791 to 4.182, mean 3.221
     - 244
   * - pass 0
     - 3.813
     - 22
     - 3.052 to 4.154, mean 3.671
     - 4
   * - pass 1
     - 3.894
     - 71
     - 3.311 to 4.159, mean 3.818
     - 2
   * - pass 2
     - 3.982
     - 148
     - 3.488 to 4.126, mean 3.937
     - 0

The SRAM branch took 2 cells and leads by 1.546 ns there (1.583 ns
before). The stage's first global route after the balance has no overflow
(demand 546,539 against run main21's 546,222). Its setup repair ended at
-2.49 ns, TNS -581 ns on 745 endpoints, against run main21's -4.64 ns and
-1,648 ns on 711 on the same placement and tree: the skew between the
gated capture registers and the registers of the check had set run
main21's worst paths. Its last incremental route left 21 slew and 2
capacitance violations, and the repair after it none; setup then reads
-2.35 ns on the stage's estimate (run main21: -2.82 ns). The stage took
96 min on its one thread (run main21: 41 min on eight).

Run main21's route and sign-off
-------------------------------

The detailed route went from 38,357 violations after its first round to
2,826 after its fourth and 52 after its sixteenth (56 min at fourteen
threads; run main20: 42,276, 3,349 and 12). Of the 52, 43 are Metal2
shorts and spacings in one dense cluster of ``sg13g2_a22oi_1`` cells of
the west band (264 to 276 um, 404 to 420 um). The repair round on the
extracted route found setup at -1.35 ns and hold at -0.05 ns, sized to
-1.34 ns (543 cells, ``u_tcm.enable_q[2]``), put in 4 hold cells and
routed 936 nets again (11,888 violations after the first round, 61 after
the sixteenth); its antenna step put 306 diodes on the 167 nets over the
ratio and routed again (9,747, then 68), which left 34 signal nets in
router markers and 8 nets over the ratio. The round took 39 min (run
main20: 94 min).

``signoff run signoff/lsu.toml -D run=main21 -j 10`` on commit a1d7dd2,
with the pending rows of run main20d::

   SIGNOFF FAIL lsu (not signed off): 23 passed; failed: electrical, record; open: routing, antenna, lvs,
   slack, clocks; not applicable: frozen, rebuilt, levels, faults

electrical failed only on its pending row (``nothing fails under the
pending row lsu:electrical``: no slew, capacitance or fanout pin is over),
and record on the figures that moved from run main20d's (setup -1.3292
against -3.1668 ns, hold -0.022279 against -0.20533 ns, wire 4.082 against
4.281 m). The lsu:electrical row is removed, the other rows carry run
main21's figures, and ``runs/signoff.csv`` is renewed with
``signoff run signoff/lsu.toml -D run=main21 --only slack,routing --record``
(SIGNOFF PARTIAL, routing and slack open; setup -1.3292 ns, hold
-0.022279 ns and wire 4.082 m written; the power figure stays run
main20d's 77.2 mW, within 2% of run main21's 76.4 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - run main20d (route before the repair round)
     - run main21
   * - setup, func, slow / typical / fast (ns)
     - -3.17 (1,376 endpoints) / met / met
     - -1.33 (421; ``m_req_addr[23]`` into ``u_tcm.enable_q[2]``) / +0.50 / +1.56
   * - hold, worst (ns)
     - -0.205 slow, -0.142 fast
     - +0.034 slow, +0.008 typical, -0.022 fast (2 input paths,
       ``s_req_wdata[49]`` into ``u_lockstep.shadow_fields[49]``)
   * - slew and capacitance pins over, slow
     - 4 and 2
     - none
   * - routing check
     - 12 router markers
     - 7 (3 Metal4 shorts of VSS with net19027, 4 Metal5 shorts)
   * - LVS shorts
     - 6
     - 4
   * - antenna nets over the ratio
     - 236
     - 8
   * - kit's DRC deck
     - no marker
     - no marker
   * - clk port skew, slow / typical / fast (ns)
     - 1.137 / 0.783 / 0.579
     - 0.820 (44 of 4,900 over) / 0.552 (28 over) / met
   * - register leaves, slow, own clock group report (ns)
     - 2.584 to 4.206, mean 3.173
     - 2.743 to 3.905, mean 3.158
   * - SRAM lead, slow / typical / fast (ns)
     - 1.291 / 0.857 / 0.617
     - 1.552 / 1.024 / 0.739
   * - IR drop, VDD / VSS
     - 0.63% / 0.58%
     - 0.51% / 0.54%
   * - power, workload (mW)
     - 77.2
     - 76.4
   * - wire (m)
     - 4.28
     - 4.08

The worst setup path enters at ``m_req_addr[23]``, whose budget is taken
from the register at the mean clock arrival, and runs through ten
single-load ``sg13g2_buf_8`` in a row (``rebuffer25572`` to
``rebuffer24271``, about 0.1 ns each) left by the repairs before the
route. The clock group report (``make clock-groups``), its two bad inputs,
the floorplan check on the final database and the scan shift simulation
of the final netlist pass on run main21.

Stage times of run main21: tree 7 min 20 s (eight threads), global route
40 min 54 s (eight; its setup repair 25 min), detailed route 56 min and
repair round 39 min (fourteen), fill, final report and GDS 3 min, sign-off
22 min at ten jobs.

Run main22's route and sign-off
-------------------------------

Run main22's global-route database was taken on through the detailed
route, its repair round, fill and GDS with the flow of commit a1d7dd2, at
fourteen threads on fourteen cores (three of them shared with a CI check
for 26 min)::

   make -f flow/flow.mk orfs-do-5_2_route orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc \
     orfs-do-finish orfs-do-gds FLOW_RUN=main22 FLOW_CPUS=0-13 NUM_CORES=8

The detailed route went from 40,070 violations after its first round to
2,919 after its fourth and 10 after its sixteenth (3 Metal4 and 7 Metal5
shorts; 71 min). The repair round found setup at -1.11 ns and hold at
-0.03 ns on the extracted route, sized to -1.112 ns (410 cells, held at
``u_apb_regs.apb_prdata[11]``), put in 50 hold cells and routed 803 nets
again (12,492 violations after the first round, 10 after the sixteenth);
its antenna step put 404 diodes on the 225 nets over the ratio and routed
again (15,480, then 11), which left 11 signal nets in router markers and
7 nets over the ratio. The stage took 115 min, the repair round 43 of
them.

``signoff run signoff/lsu.toml -D run=main22 -j 10`` on commit 0b3e006,
with run main21's pending rows::

   SIGNOFF FAIL lsu (not signed off): 24 passed; failed: clocks, record; open: routing, antenna, lvs,
   slack; not applicable: frozen, rebuilt, levels, faults

clocks failed only on its pending row, and record on setup (-1.4812
against the recorded -1.3292 ns). electrical, drc, ir (0.62% on VDD,
0.56% on VSS) and power (77.5 mW) pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run main21
     - run main22 (tree balanced on the global route)
   * - clk port registers, slow, own clock group report (ns)
     - 2.763 to 3.881, mean 3.116
     - 3.409 to 3.951, mean 3.807
   * - clk port skew
     - 0.820 ns slow, 0.552 typical (open)
     - 0.404 ns, within 0.5 ns at every corner: the clocks check fails only
       on its pending row (``nothing fails under the pending row lsu:clocks``)
   * - register leaves, slow (ns)
     - 2.743 to 3.905
     - 3.409 to 4.010
   * - SRAM lead, slow / typical / fast (ns)
     - 1.552 / 1.024 / 0.739
     - 1.509 / 0.987 / 0.702
   * - setup, func, slow (ns)
     - -1.33 (421 endpoints)
     - -1.48 (408 endpoints, TNS -248.9 ns; ``scan_en`` into
       ``u_apb_regs.apb_prdata[11]`` SCE)
   * - hold, worst (ns)
     - -0.022 fast (2 input paths)
     - -0.0003 fast (1 scan link, ``u_data_array.din_q[18]`` into
       ``u_data_array.g_capture[0].word_q[18]`` SCD)
   * - routing check
     - 7 violations
     - 1 Metal5 short (net17680 with net17686 at 1271.4, 446.0 um)
   * - LVS shorts
     - 4
     - 1 (the same two nets)
   * - antenna nets over the ratio
     - 8
     - 7

The clock group report, its two bad inputs and the scan shift simulation
pass on run main22. The floorplan check fails on capture: 4 of the 580
capture flops lie more than 50 um from their SRAM pin (62.7 um at most),
where the global-route database holds them within 29.2 um, so the repair
round's legalization of the cells it sized moved them. Run main22 is
therefore not recorded in ``runs/signoff.csv``; the pending rows keep run
main21's figures.
