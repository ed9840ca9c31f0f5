Run be1: chain starts, reset synchronizer, reset trees and clock leaves
=====================================================================

Run main failed five groups of sign-off items that come from the scan
stitch, the reset nets and the clock tree rather than from the RTL paths or
the route. Run be1 is a copy of run main's databases in which placement was
rerun from the pin placement with the changed hook after global placement,
and the clock tree step from the new placement::

   cp -a build/flow/main build/flow/be1
   make -f flow/flow.mk orfs-do-3_3_place_gp orfs-do-3_4_place_resized orfs-do-3_5_place_dp orfs-do-3_place \
     FLOW_RUN=be1 FLOW_CPUS=8-11 NUM_CORES=4
   make -f flow/flow.mk orfs-do-cts FLOW_RUN=be1 FLOW_CPUS=8-11 NUM_CORES=4
   make -f flow/flow.mk clock-groups FLOW_RUN=be1 CLOCK_ODB=build/flow/be1/results/ihp-sg13g2/lsu/base/4_cts.odb
   make -f flow/flow.mk check-floorplan FLOW_RUN=be1
   make -f flow/flow.mk orfs-do-5_1_grt FLOW_RUN=be1 FLOW_CPUS=8-11 NUM_CORES=4

Global placement ran on four threads where run main had eight, and came out
different. Setup repair at placement started from 5,800 failing endpoints
instead of 4,856 and ended at -1.81 ns and -365 ns of TNS (run main
-1.79 ns and -2,450 ns). Placement was run twice and the clock tree step
seven times while the fixes below took shape, and the figures are from the
last of each. No detailed
route was run. The sign-off checks that judge these items (slack, clocks,
electrical) need a routed database, so the figures after the fix are our
own reads in OpenROAD of ``4_cts.odb`` of both runs, with placement
parasitics, and of the global route of run be1 with its parasitics, each
with the committed SDC of each mode and one corner loaded at a time, as
sign-off loads them.

The pclk reset synchronizer
---------------------------

Sign-off of run main::

   hold/func/slow_1p08V_125C fail -0.28315 ns (at least 0), scan_in[7] to u_pclk_reset.stage1$_DFF_PN0_/SCD
   port_skew/func/slow_1p08V_125C/pclk fail 1.3431 ns (at most 0.6), u_pclk_reset.stage1$_DFF_PN0_/CLK at 3.148, mean 1.805
   removal/shift/slow_1p08V_125C fail -1.2994 ns (at least 0), prst_n to u_pclk_reset.stage1$_DFF_PN0_/RESET_B
   slew/func/typ_1p20V_25C fail 210.61 ps (at most 150), u_apb_regs.apb_prdata[30]$_DFFE_PN0P_/CLK; 8 of 5015 pins over

The other 113 ``pclk`` registers lie in the east band, east of x = 1,730 um.
The global placer left the synchronizer's two flops at the ``prst_n`` pin,
at (88, 1160). The ``pclk`` tree's sink region then spanned the whole
width, so its H-tree put leaf buffers in the middle of the block
(``clkbuf_4_7_0_pclk_regs`` at x = 1,070 um, 700 um from its four
registers, whose clock pins had the 211 ps above), and the first stage hung
on a branch of its own through two buffers of the tree's wire repair,
1.34 ns after the mean on the routed layout. Chain 7 is stitched by
location and began at that flop, so ``scan_in[7]`` drove its scan input
directly. Hold repair after the tree met that path with 0.07 ns to spare at
the fast corner, and the routed clock branch came 0.87 ns later than the
placement estimate. The same late clock failed the removal check from
``prst_n`` in shift mode.

``flow/reset_place.tcl`` now runs in the hook after global placement, ahead
of the stitch. It moves the synchronizer's two flops and its test-mode
multiplexer beside the ``pclk`` register nearest the median of the others::

   [INFO FLW-0981] 3 cells of u_pclk_reset placed at (1808.1, 651.0) beside u_apb_regs.payload_write$_DFF_P_

``flow/stitch.tcl`` no longer begins a chain on a synchronizer's first
stage, as it already did not end one there, and it puts a delay cell
(``sg13g2_dlygate4sd3_1``) after each ``scan_in`` port. Sign-off's
electrical check had found ``scan_in[0]``, ``[1]``, ``[5]`` and ``[6]`` with
no port buffer, and run main's routed layout also missed hold from
``scan_in[6]`` by 0.03 ns at the fast corner. With a plain buffer there,
``scan_in[4]`` kept only 0.06 ns of hold at the fast corner after the tree
in an earlier placement of this run, while every scan input path has over
3 ns of setup to spare. The floorplan check's
chain item now also fails a chain that begins on a first stage. On run
main's placed database it does::

   FAIL chains: chain 7 on pclk, 115 flops from scan_in[7] {begins on the synchronizer first stage u_pclk_reset.stage1$_DFF_PN0_}

and ``tests/cases/chains_spoiled.tcl``, which now also moves a first stage
to the start of chain 7, fails every item of the chain check. On run be1 the
check passes, with chain 7 from ``u_apb_regs.apb_prdata[13]`` to
``u_apb_regs.payload_index[4]``, and ``make scan-sim FLOW_RUN=be1`` shifted
128 bits through all eight chains of the placed netlist after its copy with
chain 3 opened had failed::

   SCAN SIM PASS: +length0=700 +length1=700 +length2=700 +length3=700 +length4=700 +length5=700 +length6=700 +length7=115

The ``prst_n`` wire to the synchronizer is now about 1.7 mm long. Its bound
of one ``clk`` period in func keeps 4.66 ns of slack at the slow corner.

The scan inputs already get hold repair. The flow reads the func SDC, which
constrains every scan port on the clock of its chain and leaves
``scan_en`` free, and the tree step's hold repair worked on ``scan_in[7]``
in both runs, so no second SDC is needed.

Reset trees
-----------

Sign-off of run main::

   recovery/func/slow_1p08V_125C fail -2.3961 ns (at least 0), u_clk_reset.stage2$_DFF_PN0_/Q to u_apb_regs.inject_word_mask[22]$_DFFE_PN0N_/RESET_B; 415 of 1372 endpoints miss

The path runs from the synchronizer's multiplexer through eight levels of
buffers that repair built at placement, seven of them ``sg13g2_buf_1``::

     6  463.8575    2.9169    2.0710    5.7855 ^ fanout8780/X (sg13g2_buf_1)
     5  385.3508    2.4296    2.0908    7.8763 ^ fanout8779/X (sg13g2_buf_1)
     8  254.6471    1.6046    1.6078    9.4841 ^ fanout8719/X (sg13g2_buf_1)

Repair chooses the smallest buffer that meets the kit's slew limit of
2.5 ns, and placement parasitics left 0.22 ns of recovery slack, which the
routed wires over the SRAM rows (464 fF where placement estimated 244 fF)
took away. The constraint is right. The release is synchronous to ``clk``
and must reach every flop within the cycle, so the fix is in the buffering.
After the tree, ``flow/reset_tree.tcl`` sizes every buffer below each
synchronizer's multiplexer up until its slew is within 0.3 ns at the slow
corner, on a fresh placement estimate for each round of sizing::

   [INFO FLW-0986] reset tree clk_rst_n: 225 buffers, 162 resized, worst slew 0.300 ns
   [INFO FLW-0986] reset tree pclk_rst_n: 13 buffers, 7 resized, worst slew 0.295 ns

Recovery at the slow corner went from +0.22 to +3.21 ns with placement
parasitics (+2.94 ns with those of the global route), and the removal check
in func, which a faster tree tightens, kept +0.40 ns at the fast corner.

In shift mode the reset ports are tester data, and the synchronizer's own
flops take the port net directly. The flow reads the func SDC, which drops
hold on the reset ports, so nothing repaired that removal check. With the
``pclk`` synchronizer moved east its ``prst_n`` wire became long and the
check passed, but ``rst_n`` into ``u_clk_reset.stage1``, which stays at its
pin, read -0.04 ns at the fast corner in an intermediate tree of this run.
Each of the four synchronizer reset pins now takes an
``sg13g2_dlygate4sd3_1``.

Clock tree leaves
-----------------

Sign-off of run main::

   fanout/func/slow_1p08V_125C fail 1 pins over; worst clkbuf_0_u_axi_master.fill_clk/X 16 (at most 8)

The fill clock gate has 64 registers in about 70 by 140 um. The builder's
H-tree for it put no buffer on its short branches, so the root drove all 16
leaf buffers. ``flow/clock_leaves.tcl`` gives such a driver a clone on the
same input net for each further group of 8 loads, so the branch keeps its
depth::

   [INFO FLW-0983] clknet_0_u_axi_master.fill_clk: 16 loads split over 1 clones of its driver

With the ``pclk`` tree fixed, the clock-pin slew read 229 ps at the typical
corner on 9 ``clk`` pins of the held-store entries, whose gated trees had
leaf buffers up to 400 um from their registers. A first attempt repaired
every clock wire over 400 um with repeaters (``repair_clock_nets
-max_wire_length 400``): the worst slew fell to 111 ps, but the repeaters
added a level to some leaves only. The latest register leaf moved from
0.20 to 0.41 ns after the mean at the slow corner, and in run main that
distance grew from 0.19 ns at the tree to 0.32 ns routed, which would leave
little of the 0.5 ns that sign-off allows at the port registers. That was
not kept. The same script now moves each leaf buffer whose registers see
more than 140 ps at the slow corner to the middle of its loads, and splits the loads of one that is still over in
a later round. On an earlier placement of this run, where the second round
was such a split, it read::

   [INFO FLW-0987] 10 clock leaf nets over 140.0 ps, 10 buffers moved or added
   [INFO FLW-0987] 1 clock leaf nets over 140.0 ps, 1 buffers moved or added
   [INFO FLW-0988] worst register clock pin slew 0.138 ns

Placement parasitics do not see a detour. A global route of that tree
(``orfs-do-5_1_grt``), read with its own parasitics, gave 386 ps at the
slow corner on ``u_pipe.d_held_data[50]`` and ``u_bg_check.wb_tag_value[14]``.
Their tree buffer ``clkbuf_7_78_0_clk_regs`` sat in the channel at
y = 514 um and drove them, and two leaf buffers, across a pair of SRAM rows,
over which no vertical layer is free. The same script now gives a tree
buffer that reaches registers beyond an SRAM row a clone on that side for
the loads there, so only the clone's input crosses. On the last placement
the step reads::

   [INFO FLW-0983] clknet_0_u_axi_master.fill_clk: 16 loads split over 1 clones of its driver
   [INFO FLW-0990] 7 clock buffers added beyond an SRAM row
   [INFO FLW-0987] 9 clock leaf nets over 140.0 ps, 9 buffers moved or added
   [INFO FLW-0988] worst register clock pin slew 0.138 ns

Structure
---------

The structure check of run main failed on 47 constant outputs and 3 unread
inputs. Each is constant or unread by the interface description: the AXI
burst, size, length, cache and protection attributes and the low address
bits of fills and write-throughs (AXI4 master), ``axi_wlast`` of the
single-beat write, ``apb_paddr[1:0]`` of the word registers and
``apb_pwdata[15]``, which no register defines. They are now listed under
``[[allow]]`` in ``signoff/lsu.toml``, in four groups with their reasons,
and the row left ``signoff/pending``. Against run main::

   signoff run signoff/lsu.toml --only structure --out build/signoff/structure
   PASS  structure    7 of 7 items passed, 11 s
           note: constant outputs that are listed: 47
           note: unread inputs that are listed: 3

Figures
-------

Sign-off figures of run main are from the routed layout. All others are
our reads, on ``4_cts.odb`` with placement parasitics and on ``5_1_grt.odb``
with parasitics from the global route.

.. list-table::
   :header-rows: 1

   * - item
     - run main, sign-off
     - run main, clock tree
     - run be1, clock tree
     - run be1, global route
   * - hold from ``scan_in``, func (slow, typical, fast)
     - -0.283, -0.362, -0.363 ns (``scan_in[7]`` into ``u_pclk_reset.stage1``), ``scan_in[6]`` -0.027 ns fast
     - +0.579, +0.250, +0.073 ns (the same path)
     - +2.231, +1.454, +1.032 ns on ``scan_in[7]``, every scan input +0.258 ns or more at the fast corner
     - +1.643, +0.995, +0.642 ns on ``scan_in[7]``, every scan input +0.245 ns or more at the fast corner
   * - ``pclk`` registers, worst from the mean (slow, typical, fast)
     - 1.343, 0.984, 0.762 ns (``u_pclk_reset.stage1``)
     - 0.523, 0.391, 0.335 ns
     - 0.036, 0.027, 0.020 ns (synchronizer at 1.703 ns, mean 1.730 ns at the slow corner)
     - 0.077, 0.058, 0.051 ns
   * - recovery, func, slow
     - -2.396 ns
     - +0.219 ns
     - +3.214 ns
     - +2.939 ns
   * - removal, func, fast
     - +0.961 ns
     - +0.983 ns
     - +0.399 ns
     - +0.420 ns
   * - removal, shift (slow, typical, fast)
     - -1.299, -1.005, -0.802 ns from ``prst_n``
     - -0.431, -0.399, -0.380 ns from ``prst_n``
     - +0.600, +0.356, +0.220 ns, from ``rst_n``
     - +0.570, +0.323, +0.186 ns, from ``rst_n``
   * - register clock pin slew, typical and slow
     - 211 ps typical, 8 of 5,015 pins over 150 ps
     - 289 and 300 ps, 52 and 60 pins over
     - 127 and 138 ps, none over
     - 135 and 146 ps, none over
   * - clock net fanout
     - 16
     - 16
     - 8
     - 8
   * - ``clk`` register leaves, slow, mean and spread
     - 1.964 and 0.550 ns (extracted)
     - 2.774 and 0.374 ns
     - 2.775 and 0.378 ns
     - not read
   * - scan inputs without a port buffer
     - 4
     - 4
     - 0
     - 0
   * - setup, func, slow (WNS and TNS)
     - -9.60 ns
     - -2.22 and -785 ns
     - -2.52 and -424 ns
     - not read

The global route of the last placement overflowed 10,308 times, against
7,264 for the earlier placement of this run and 7,286 for run main, with
the same settings. The placements differ by the global placer's threads,
not by these fixes alone, and the overflow is left to the routing item.

Hold at the global route is no verdict, but it is worth a look. Read with
the global route's parasitics at the fast corner, run be1 had 94 hold
misses, 92 of them into scan inputs inside the chains, -0.384 ns at worst
(``u_tcm.g_capture[3].word_q[22]`` into ``u_tcm.row_q[30]``) and -8.40 ns
in all. Run main's global route read the same way had 64 (47 into scan
inputs, -7.45 ns in all), and its routed layout 28 at sign-off (-2.89 ns in
all). Besides ``scan_in[6]`` and ``scan_in[7]`` and ``pclk`` paths of the
stretched tree, run main's sign-off report lists the same kind of chain
links between the TCM capture and pin registers, missing by 0.01 to
0.02 ns. The tree step repairs hold with placement parasitics and a margin
of 0.05 ns, which may not cover those links once routed.

Not run
-------

No detailed route, so none of slack, clocks and electrical was judged by
sign-off on this run, and their rows stay in ``signoff/pending`` with run
main's figures. ``make flow-cases`` as a whole was not run; the chain case
was run by its own command. Two things seen here belong to other items.
In one of this run's trees the tree step's setup repair strung 22
``rebuffer`` cells on one path (``u_tcm.g_capture[0].word_q[5]`` to
``u_pipe.event_corrected``), which ``flow/post_cts.tcl`` does not take out
again as ``flow/place_repair.tcl`` does after placement. And the func SDC
times ``scan_en`` into the ``pclk`` flops under the one-period crossing
bound, which misses by 1.13 ns at the slow corner in the sign-off of run
main and at the clock tree of run be1.
