Run r1: first placement and global route of the RTL
=====================================================

Run r1 took the first complete RTL at ``STORE_ENTRIES = 12`` (the netlist of
run syn12) through the designed floorplan: outline from the estimate of
520,000 um2, SRAM rows by script, pins from the order files, the grid,
scan replacement, then placement, clock tree and global route::

   make -f flow/flow.mk flow-place FLOW_RUN=r1
   make -f flow/flow.mk flow-checks check-floorplan flow-report flow-paths FLOW_RUN=r1
   make -f flow/flow.mk flow-grt FLOW_RUN=r1 SETUP_SLACK_MARGIN=-20 SKIP_INCREMENTAL_REPAIR=1

The flow checks, the floorplan check and ``signoff run --early`` passed on the
placed database. Timing and routing did not.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - target
   * - utilization (netlist with scan flops, before repair)
     - 47.4%
     - 47%, within 1 point
   * - core
     - 1785.12 x 1152.90 um (1.548:1)
     - 1.5 to 1.7
   * - cell area after placement and repair_design
     - 577,181 um2 (52.1% of the core less the SRAMs)
     -
   * - WNS on clk, slow corner, func, ideal clock
     - -16.33 ns
     - -0.375 ns
   * - TNS
     - -26,495 ns
     -
   * - worst hold, fast corner, ideal clock
     - -0.53 ns
     -
   * - global route overflow
     - 68,187 (trial route, 10 rounds)
     - 0 in the channels

Timing at placement
-------------------

The placement stage of the flow repairs slew and capacitance but not setup,
so these slacks carry the stock fanout trees of ``sg13g2_buf_1``. A setup
repair of the placed database (``repair_timing -setup``) reached only
-13.6 ns after 60 endpoints and was stopped, because the logic depth alone
exceeds the period. On these paths a gate with a short wire takes 0.1 to
0.5 ns at the slow corner, so at about 0.3 ns a level 7.3 ns holds some 20
levels from flop to flop, and 3.9 ns some 10 from an input. ``flow/paths.tcl`` groups the violating endpoints by
start and end register (``build/flow/r1/report-3_place/path_groups.txt``).
Depth counts the cells on the worst path without buffers.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
     - endpoints
     - depth
   * - ``u_axi_master.beat_valid``
     - data SRAM ``A_DIN`` (all eight)
     - -16.33
     - 312
     - 27
   * - ``u_pipe.stop_address``
     - ``u_pipe.rsp_check``, ``u_pipe.rsp_data``
     - -15.88
     - 78
     - 31
   * - ``u_store_buffer.drain_valid``
     - ``u_store_buffer.drain_*``
     - -14.90
     - 91
     - 22
   * - ``u_axi_master.beat_valid``
     - tag SRAM ``A_DIN``
     - -13.50
     - 112
     - 26
   * - ``m_req_valid`` (port)
     - ``u_store_buffer.g_payload.entry_*``, ``older``
     - -12.18
     - 1,004
     - 13
   * - ``u_store_buffer.entry_valid``
     - ``u_axi_master.axi_aw*``, ``axi_w*``
     - -11.29
     - 103
     - 16
   * - ``m_req_valid`` (port)
     - ``u_pipe.m_req_ready``
     - -10.64
     - 42
     - 12
   * - ``u_data_array.g_capture.word_q``
     - ``u_store_buffer.g_payload.entry_data``
     - -10.07
     - 156
     - 29
   * - ``u_pipe.stop_address``
     - ``u_store_buffer.written``
     - -10.05
     - 14
     - 24
   * - ``u_axi_master.beat_valid``
     - ``u_apb_regs.inject_target``
     - -9.87
     - 3
     - 25
   * - ``u_pipe``
     - ``u_tag_array.g_plru_group``
     - -7.76
     - 192
     - 24

The worst path, as ``report_checks`` gives it (buffers left out)::

   0.81 ^ u_axi_master.beat_valid$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   2.69 ^ _51217_/Y (sg13g2_nor2_1)          fill beat selects the write
   7.49 ^ _51297_/Y (sg13g2_nor3_1)
   9.71 ^ _55184_/Y (sg13g2_nand2_1)         write word multiplexer
  12.82 ^ _55404_/Y (sg13g2_nor2_1)
  21.25 v _56472_/Y (sg13g2_o21ai_1)
  23.77 ^ _56522_/Y (sg13g2_xnor2_1)        check-bit encoder, five levels
  24.52 ^ u_data_array.u_data_w0_odd.u_macro/A_DIN[35]
   8.19   data required time (0.89 ns SRAM setup)
 -16.33   slack (VIOLATED)

Each calls for a change in the RTL, not in the flow:

- SRAM write port. The fill, drain and sweep select, the write multiplexer,
  the error injection and the check-bit encoder all run in the cycle that
  drives ``A_DIN``. Drive ``A_DIN``, ``A_ADDR`` and the enables from flops:
  encode each source's word (and apply the injection) a cycle earlier and
  register it beside the arrays. The tag write path is the same.
- D stage. Tag syndrome, correction, compare, way select, held-byte merge and
  the response's check-bit encoder are 31 levels in series. Candidates are
  comparing the stored tag codeword against the encoded address (a distance
  of at most one bit is a hit) instead of correcting it first, and encoding
  the check bits per byte lane in parallel with the way select.
- Drain select. The choice of the oldest checked entry and the multiplexing
  of its data into ``drain_*`` take 22 levels. Register the chosen index a
  cycle ahead.
- Request inputs. ``m_req_valid`` reaches the store-buffer entries and
  ``m_req_ready`` through 10 to 13 levels against a budget of 3.9 ns. Decode
  the free entry one cycle ahead, so that the write enable of an entry is
  ``m_req_valid`` and ``m_req_we`` with a registered one-hot.
- Write-through. The oldest unsent entry is selected into the AXI output
  registers in 16 levels. Precompute the selection as for the drain.
- Store pass through D. The corrected and merged words are written into the
  entry in the same cycle (29 levels from the capture register). Register
  them in D and write the entry a cycle later, which the two-cycle check
  allows.
- Pseudo-LRU and injection. The PLRU update and ``inject_target`` take the
  hit way and the write enables combinationally. Register the hit way and the
  use of an injection first.

Global route
------------

The flow's global route after the clock tree (setup repair held off with
``SETUP_SLACK_MARGIN=-20``, hold repaired, 386 hold buffers) was stopped in
its sixth round of congestion repair, with::

   violation type: Vertical congestion ... comment: capacity:0 usage:1 overflow:1

in 66,822 of the 76,021 overflows of its fifth round. A trial route of the
placed database with ``flow/picture.tcl`` (10 rounds) gave:

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - use
     - overflow
   * - Metal2
     - 205,919
     - 143,809
     - 69.8%
     - 11,369
   * - Metal3
     - 244,123
     - 213,377
     - 87.4%
     - 24,697
   * - Metal4
     - 210,903
     - 93,856
     - 44.5%
     - 16,175
   * - Metal5
     - 240,143
     - 135,935
     - 56.6%
     - 15,946

Of these overflows 22,663 are vertical and 14,263 horizontal on gcells with
no capacity, all over the SRAM rows: vertical wires where Metal2 and Metal4
are blocked, and horizontal wires that Metal5 alone cannot carry. The west
band, with all 602 west pins, has 350. The picture of the placement shows
why: the placer filled the channels and the column gaps as densely as the
bands, and the nets that appear most in the overflow belong to cells whose
pins lie in more than one channel. The held-store buffer is the largest of
them (its gated clocks alone in 7,094 overflow entries), then the SRAM write
data, the read data and the drain data.

Placement regions, run h1p
--------------------------

To keep the multi-channel logic beside the west pins, a second netlist was
synthesized with ``SYNTH_HIERARCHICAL = 1`` (546,189 um2, 4% more than flat),
and its modules were given placement regions. Global placement refused both
attempts::

   [ERROR GPL-0301] Utilization 107.971 % exceeds 100%.   (west region)
   [ERROR GPL-0301] Utilization 112.196 % exceeds 100%.   (everything else)

The placer treats a region as a fence for every other cell. The west
modules measure:

.. list-table::
   :header-rows: 1

   * - module
     - cell area (um2)
   * - ``u_store_buffer``
     - 215,184
   * - ``u_pipe``
     - 61,352
   * - ``u_lockstep``
     - 34,254
   * - ``u_shadow_resp``
     - 17,777
   * - ``u_axi_master``
     - 17,077
   * - ``u_miss``
     - 7,724
   * - all the west band is planned to hold
     - 353,368
   * - the west band, less a 20 um strip for port buffers
     - 357,815 of area

So the west band cannot hold what the floorplan assigns to it, while the
east band holds only the APB registers and background checker (52,308 um2 in
about 250,000 um2). Without regions the held-store buffer and the merge
spread into the channels, and their wires cross the SRAM rows. The regions
and the hierarchical synthesis were taken out of the flow again.

The pictures of the placed database, from ``make -f flow/flow.mk
flow-picture FLOW_RUN=r1 PICTURE_ROUTE=1 PICTURE_ITERATIONS=10``:

.. image:: r1_layout.png
   :alt: r1 placement: SRAM rows, channels and bands filled alike

.. image:: r1_congestion.png
   :alt: r1 routing congestion after the trial route

Six entries, run r6
-------------------

To measure how much of the overflow the held-store buffer brings, run r6
placed the syn6 netlist (``STORE_ENTRIES = 6``) on the same outline and gave
it the same trial route. This is a measurement for the choice of entries,
not a proposed setting.

.. list-table::
   :header-rows: 1

   * - figure
     - r1 (12 entries)
     - r6 (6 entries)
   * - cell area after placement
     - 577,181 um2
     - 444,138 um2
   * - routing demand (trial route)
     - 586,977
     - 392,514
   * - overflow
     - 68,187
     - 11,769
   * - of which on gcells with no capacity
     - 36,926
     - 9,798
   * - WNS on clk at placement
     - -16.33 ns
     - -15.40 ns

A quarter less cell area took a third of the demand and five sixths of the
overflow away. The buffer's wires are long: in r1 the gated clocks of its
entries appear in 7,094 overflow entries across the channels. Six entries
still overflow over the SRAM rows.

What is open
------------

- Timing at placement misses the target by 16 ns. The RTL changes above come
  first. The flow has no setup repair before the clock tree.
- Global route overflows. The floorplan needs one of: a smaller held-store
  buffer (8 entries are about 70,000 um2 less), a wider west band (the east
  band can give about 50 um and still keep 40 um after the revision B cut),
  or a store buffer placed in the channels' west ends by design, which the
  architecture would have to allow. Run r6 measures the first.
- Not run: detailed routing, antenna repair, IR drop.
