Run main17: estimates taken up to the extraction, a lighter tree and nets held to half the kit's limits
======================================================================================================

Run main11 routed the committed flow to the end (``runs/main11.rst``).
Its worst paths on the extracted route were weak drivers on long nets,
which the repairs before the route had left alone: the repair on the
global route read -0.42 ns (run main10), the extracted route -1.82 ns.
Its router markers lay in two packed places of the west band. Runs main13
to main17 look for the causes before the route and put the fixes into the
flow. Each takes run main10's synthesis and floorplan (run main8's, whose
supply grid keeps a stack on every fourth strap in the channels) and runs
at eight threads, pinned to eight cores::

   cp -a build/flow/main10 build/flow/main17     # then remove stages 3_3 onward
   make -f flow/flow.mk orfs-do-3_3_place_gp orfs-do-3_4_place_resized orfs-do-3_5_place_dp \
     orfs-do-3_place orfs-do-3_place.sdc FLOW_RUN=main17 FLOW_CPUS=0-7 NUM_CORES=8
   make -f flow/flow.mk orfs-do-cts FLOW_RUN=main17 FLOW_CPUS=0-7 NUM_CORES=8
   make -f flow/flow.mk orfs-do-5_1_grt FLOW_RUN=main17 FLOW_CPUS=0-7 NUM_CORES=8

Wire capacitance of the estimates
---------------------------------

For 150 nets of 0.15 pF and more, drawn at random from run main11d's
extraction (``6_final.spef``), the wire capacitance of the same nets in
run main10's global route, estimated with the platform's layer values
(``report_net`` after ``estimate_parasitics -global_routing``), is short:

.. list-table::
   :header-rows: 1

   * - figure
     - extracted over estimated wire capacitance
   * - median
     - 1.58
   * - sum over the 150 nets
     - 1.56
   * - least and most
     - 0.67 and 2.92

One of them, ``net17619`` (a ``sg13g2_buf_8`` driving two loads 500 um
away), reads 0.187 pF in the estimate and 0.312 pF extracted.
``flow/layer_rc.tcl`` takes every layer's capacitance and the wire
capacitance of signal and clock nets up by 1.58 and keeps the platform's
resistance, which the comparison did not measure.

Read with these values, run main10's global route puts its worst path at
-2.90 ns, where run main11's extracted route had -1.82 ns and its
sign-off (run main11d) -2.53 ns, against -0.42 ns with the platform's
values::

   u_bg_check.read_row[6] (sg13g2_sdfrbpq_1)   0.411 pF  2.583 ns slew  2.004 ns
   place21196 (sg13g2_buf_1)                   0.309 pF  1.597 ns slew  1.287 ns
   ... eleven cells of logic ...
   _42402_ (sg13g2_nand2_2)                    0.197 pF  0.970 ns slew  0.917 ns
   u_data_array.enable_q[7] D                  slack -2.896 ns

Both long nets lie within the kit's transition limit of 2.51 ns, and the
first is over its capacitance limit of 0.3 pF only with these values.

Clock tree buffers
------------------

The tree builder had taken ``sg13g2_buf_16`` for every buffer of the tree,
although a leaf drives at most eight clock pins within 100 um. The tree
now takes ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` for the levels
between and ``sg13g2_buf_16`` at the roots (``CTS_ARGS`` in
``flow/config.mk``). Counted on each run's tree database:

.. list-table::
   :header-rows: 1

   * - figure
     - run main10
     - run main13 (leaves only)
     - run main16
   * - ``sg13g2_buf_16`` / ``_8`` / ``_4`` in the tree
     - 1,518 / 0 / 0
     - 875 / 0 / 592
     - 514 / 456 / 590
   * - area of the tree's cells (um2)
     - 70,909
     - 50,054
     - 44,364
   * - standard cells in the packed place of the west band
       (x 60 to 140 um, y 830 to 870 um), by cell origin
     - 106%
     - 107%
     - 85%
   * - mean register clock arrival, slow corner, estimate (ns)
     - 2.7 (platform values)
     - 3.25
     - 3.38

Run main13's placement differs from the others (next section), so its
packed place is its own. With the 1.58 capacitance four rounds of the leaf
repair in ``flow/clock_leaves.tcl`` moved or split 32, 28, 16 and 9 leaf
nets, and a driver split before had its clone's name taken; the split now
finds a free name. The SRAM branch keeps its lead: 1.155 ns with one delay
cell in run main16 and 1.151 ns in run main17, for 1.1 ns and no less than
1.07 ns.

Placement with the new estimates (runs main13, main14, main15)
--------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - result
   * - main13
     - calibrated values from placement on
     - the timing-driven placer's repairs grew the logic by 19.7% of area
       (11.5% in run main9) and it raised its target density to 0.82;
       placed -0.75 ns; first global route after the tree 365 overflows,
       287 on Metal4, 177 of the 459 overflowed edges of the congestion
       report in the tag channel
   * - main14
     - as main13, with a site of padding each side of every cell in global
       and detailed placement
     - placer's repairs +24.5% and +4.8%, target density 0.99, legalization
       moved cells by 8.8 um on average and up to 283 um; placed -3.48 ns;
       the tree stage's legalization failed (``DPL-0036``, lockstep
       registers of the west band)
   * - main15
     - as main13, with the placer's repairs not kept
     - the placer converged (overflow 0.099 against 0.194), but setup stood
       at -12.54 ns before the repair on the legal placement and at -3.02 ns
       after 1,210 of its passes, where the run was stopped

None of the three is taken. Placement keeps the platform's values, and
the tree stage and the global-route stage read ``flow/layer_rc.tcl``.

Run main16: the calibrated estimates from the tree on
-----------------------------------------------------

Run main16 is run main10's placement with the lighter tree and the
calibrated values in the tree and global-route stages. Its first global
route after the tree has no overflow (demand 546,043 against 555,401 in run
main10). Its repair on the global route began at -3.69 ns over 3,902
endpoints and stood at -2.49 ns after 1,290 passes, on
``u_data_array.enable_q[7]`` and its neighbours, where the run was stopped:
the repair works endpoint by endpoint on setup slack, and the long nets of
the path above are neither over the kit's limits nor reached by it.

Run main17: nets held to half the kit's limits
----------------------------------------------

The repairs of slew and capacitance, at placement and on the global route,
now hold each net to half of the kit's limits (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 50 in ``flow/config.mk``). Run main17 is placed again
from run main9's global placement, which it repeats to the figure at eight
threads (+12.66% of area from the placer's repairs, 617,551 um2).

.. list-table::
   :header-rows: 1

   * - stage
     - run main16 (run main10's placement)
     - run main17
   * - repair after global placement
     - 118 buffers (run main9)
     - 241 buffers in 229 nets (40 slew, 100 capacitance, 106 fanout
       violations)
   * - placed setup, slow corner, platform values
     - -0.01 ns (run main9)
     - -0.01 ns, TNS -0.01 ns
   * - SRAM branch lead, estimate
     - 1.155 ns
     - 1.151 ns
   * - setup after the tree, before and after its repair (10% of the
       endpoints)
     - -2.97 and -1.38 ns
     - -2.90 and -1.54 ns (``u_apb_regs`` scan-enable pins, then
       ``u_pipe.rsp_check[11]``)
   * - first global route after the tree
     - no overflow, demand 546,043
     - no overflow, demand 547,940
   * - repair of slew and capacitance on the global route
     - 73 buffers in 52 nets
     - 711 buffers in 695 nets (497 slew, 324 capacitance)
   * - setup repair on the global route
     - -3.69 ns over 3,902 endpoints at its start, -2.49 ns after 1,290
       passes
     - -3.68 ns over 1,257 endpoints at its start, -1.76 ns after 750
       passes

Worst register groups on run main17's global route before its repair
(``report_checks`` with the calibrated values, slow corner)::

   -4.540    8 u_bg_check.read_row/Q -> u_data_array.enable_q/D
   -3.993   30 u_bg_check.read_row/Q -> u_data_array.row_q/D
   -3.603   64 u_tag_array.capture_w01/Q -> u_bg_check.wb_data/D
   -3.524   14 u_pipe.stop_address/Q -> u_pipe.rsp_check/D
   -3.173    8 u_bg_check.read_row/Q -> u_data_array.read_q/D
   -2.880    8 u_data_array.g_decode.open/Q -> u_pipe.rsp_data/D
   -2.754   54 u_pipe.stop_address/Q -> u_pipe.rsp_data/D

Two of their paths show what is left once every net is within half of the
kit's limits: long wires. ``u_tag_array.capture_w01[0]`` drives a
``sg13g2_buf_8`` whose net of 0.70 pF reaches three loads; from that
buffer's output to the next cell's output takes 1.73 ns. In the same way
``u_pipe.stop_address[20]`` reaches its ``sg13g2_xnor2_1`` through a
``sg13g2_buf_8`` with 0.62 pF, 1.94 ns. A net of 0.62 pF is about 2.3 mm
of wire; on Metal2 (2.5 ohm/um) its own delay is about 1.8 ns, on Metal4
(0.63 ohm/um) about 0.45 ns. Both paths also launch from registers whose
clock arrives 0.35 to 0.53 ns after their capture register's.

Runs main18 and main19: a repeater every 800 um
-----------------------------------------------

Run main18 placed run main17's global placement again with every repair of
slew and capacitance also held to a wire length of 800 um
(``repair_design -max_wire_length 800``) and routed globally with
resistance-aware layer assignment; run main19 is its tree with the same
global route without that option.

.. list-table::
   :header-rows: 1

   * - figure
     - run main17
     - runs main18 and main19
   * - repair after global placement
     - 241 buffers on 229 nets
     - 928 buffers on 844 nets (682 long wires)
   * - placed setup, slow corner, platform values
     - -0.01 ns
     - -0.01 ns
   * - first global route after the tree, overflow
     - none
     - 1,684 (Metal4 1,305, Metal5 243), in both runs
   * - demand
     - 547,940
     - 610,339 in both runs

The overflow lies across the SRAM rows and in the tag channel (vertical
425 over tag ways 0 and 1, 376 over tag ways 2 and 3, 281 over data way 3,
267 over data way 2, horizontal 140 in the tag channel). The repeaters
stand in the channels and bands between the ends of long nets, and each
breaks a net that the router had taken round the rows into two that cross
them. Resistance-aware layer assignment changed no figure of the global
route (runs main18 and main19 agree to the unit). The resizer also warned
that a length under 1,174 um adds delay with the average wire of the
estimates (``RSZ-0065``). Neither is kept.

Run main20: the flow of this record to the end
----------------------------------------------

Run main20 takes run main17's placement and tree (the tree stage ran with
the SRAM lead of 1.1 ns and least lead 1.07 ns; with the re-derived 1.15
and 1.14 ns the schedule takes the same single ``sg13g2_dlygate4sd3_1``
and ends at the same 1.151 ns) and runs the global route with its setup
repair bounded at 600 iterations, the detailed route and the repairs after
it on fourteen threads, the fill and the final report::

   make -f flow/flow.mk orfs-do-5_1_grt FLOW_RUN=main20 FLOW_CPUS=0-13 NUM_CORES=8
   make -f flow/flow.mk orfs-do-5_2_route orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc \
     orfs-do-finish FLOW_RUN=main20 FLOW_CPUS=0-13 NUM_CORES=8

Global route of run main20
~~~~~~~~~~~~~~~~~~~~~~~~~~

Its first global route after the tree repeats run main17's to the unit (no
overflow, demand 547,940, 711 buffers on 695 nets from the repair of slew
and capacitance). The setup repair's bound of 600 iterations did not
hold: its count reached 1,848 in 634 s,
ending at -2.09 ns on 570 endpoints (TNS -767.8 ns), after -1.76 ns at its
560th; the hold repair after it ended at -0.083 ns within its 0.05 ns
margin (``u_data_array.row_q[15]``). Its incremental global route after
the repair left overflow in the tag channel, and the final report of the
stage reads -5.91 ns: ``place20822`` (``sg13g2_buf_2``, in the tag channel
at x = 1,028 um) reaches its three loads in the east band 700 um away
through a guide that runs north to the die's top edge and back, 1.01 pF
with 2.88 ns of wire delay. No repair follows that last incremental route.

Detailed route of run main20
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run main11 (eight threads)
     - run main20 (fourteen threads)
   * - violations after each round
     - 44,441, 27,010, 25,337, 4,739, 2,148, 1,495, 959, 789, 693, 489,
       310, 222, 204, 196, 194, 158
     - 42,276, 24,875, 23,986, 3,349, 1,321, 798, 563, 492, 247, 166,
       88, 50, 42, 12, 12, 12
   * - time
     - 157 min
     - 60 min (6 h 06 min of processor time)
   * - wire, vias
     - 4.33 m, 340,120
     - 4.28 m, 345,880

The route converged to 12 violations, against 158 in run main11 on the
same floorplan: the packed places of the west band that held 264 of run
main11's 310 violations after its tenth round are gone with the lighter
tree.

Repair round on the route of run main20
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the flow's extraction of that route, setup stood at -2.56 ns and hold
at -0.20 ns. The round put 37 hold cells at load pins and sized 610 cells
up (+0.3% area), which took setup to -1.065 ns on 328 endpoints
(``u_bg_check.wb_data[10]``); buffering failed as in run main12
(``RSZ-0075`` on each driver tried, ``place20822`` first among them). It
then routed 1,123 nets again, 14 of them in router markers.

Sign-off of run main20d
~~~~~~~~~~~~~~~~~~~~~~~

Run main20d is run main20's detailed route as it stood before the repair
round (``5_2_route_drt.odb``), taken through fill, final report and GDS,
so that the sign-off reads the route that this flow's detailed route
makes::

   make -f flow/flow.mk orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc orfs-do-finish orfs-do-gds \
     FLOW_RUN=main20d FLOW_CPUS=12-13 NUM_CORES=2
   signoff run signoff/lsu.toml -D run=main20d -j 3 --out build/signoff/main20d
   make -f flow/flow.mk clock-groups check-floorplan FLOW_RUN=main20d ...; make scan-sim FLOW_RUN=main20d ...

.. list-table::
   :header-rows: 1

   * - class
     - run main11d
     - run main20d
   * - setup, func, slow (ns)
     - -2.53 (1,115 endpoints)
     - -3.17 (1,376 endpoints), ``u_tag_array.capture_w01[18]`` into
       ``u_bg_check.wb_data[10]`` through ``place20822``'s detour
   * - setup, typical and fast; outputs
     - -0.14 typical, fast met; outputs -1.19 slow
     - met at typical and fast; outputs met
   * - hold
     - met at every corner
     - -0.205 ns slow, -0.146 typical, -0.142 fast in both modes, on one
       scan link (``u_tag_array.g_plru_group[2].g_set[4].tree[1]`` into
       ``u_tag_array.plru_read_q[0]`` SCD), 1 / 4 / 14 endpoints
   * - slew and capacitance, slow
     - 119 and 62 pins
     - 4 and 2 pins (``_49668_/A`` 3.52 ns; ``place20822/X`` 761 fF)
   * - router markers (routing check)
     - 158
     - 12: 3 shorts on Metal2 (one of them ``VSS`` to ``_19879_``), 9 on
       Metal5
   * - LVS shorts
     - 23
     - 6
   * - antenna nets over the ratio
     - 258
     - 236
   * - clk port skew, slow / typical / fast (ns)
     - 0.641 / met / met
     - 1.137 (418 of 4,900 over) / 0.783 / 0.579
   * - register clock arrivals, slow, own clock group report (ns)
     - mean 2.77
     - 2.584 to 4.206, mean 3.173
   * - SRAM lead, slow / typical / fast (ns)
     - 1.169 / 0.784 / 0.582
     - 1.291 / 0.857 / 0.617 (at least 1.14 at the slow corner: passes)

The clock group report, the floorplan check on the final database and the
scan shift simulation pass on run main20d. Against run main11d the route,
LVS and electrical classes improved by an order of magnitude, and the
clock tree lost: with the lighter tree the register leaves spread over
1.62 ns at the slow corner on the routed layout, the latest of them the
data ways' pin registers (``u_data_array.din_q[60]`` at 4.435 ns against
a mean of 3.298 ns), so port skew and setup got worse. The clock path of
that register on run main20d's extraction (fast corner, ``report_checks
-format full_clock_expanded``) shows where: five ``sg13g2_buf_16`` delay
buffers at the root, then ``sg13g2_buf_8`` levels of which two drive
0.27 and 0.35 pF, and the buffers after those two nets take 0.295 and
0.401 ns, where the other levels take 0.05 to 0.07 ns. The levels between
root and leaves drive long wires, whose delay the tree stage's estimate
does not see in full; with ``sg13g2_buf_16`` there (run main13's sizes,
50,054 um2 of tree cells) those wires are driven harder. The tree is the
next item for the clock class.

Verdict of ``signoff run signoff/lsu.toml -D run=main20d`` on commit
a6d89eb (pending rows of run main11d)::

   SIGNOFF FAIL lsu (not signed off): 22 passed; failed: drc, record; open: routing, antenna, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

drc failed only on its pending row (``nothing fails under the pending row
lsu:drc``: the kit's deck finds no marker on run main20d), and record on
the figures that moved from run main11d's (setup -3.1668 against -2.534
ns, hold -0.20533 against +0.00337 ns, power 77.219 against 89.45 mW,
the lighter tree's). ir, power, gatesim, equiv, rtl, bench, coverage and
mutants pass. The lsu:drc row is removed and the other rows carry run
main20d's figures.

``signoff run signoff/lsu.toml -D run=main20d --record`` on commit
96695f1 (the pending rows above) then recorded ``runs/signoff.csv``::

   SIGNOFF OPEN lsu (not signed off): 23 passed; open: routing, antenna, lvs, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

End of run main20
~~~~~~~~~~~~~~~~~

The antenna step of run main20's repair round put 389 diodes on the 236
nets over the ratio and routed again: 19,035, 4,065, 3,323, 1,015, 555,
329, 284, 245, 221, 216, 168, 75, 68, 68, 41, 41 violations after its
sixteen rounds, which leaves 41 router markers (31 signal nets) and 21
nets over the ratio (``FLW-0953``). Fill, final report and netlist
followed; the flow's own final report (its extraction) reads setup
-1.18 ns, TNS -160 ns at the slow corner. Run main20's final database has
not been through ``signoff run``, the GDS step or the project's own
scripts.
