Paths that need RTL changes, run q7
===================================

These are the setup groups of run q7 (the RTL grouped by channel,
``STORE_ENTRIES = 12``) after the setup repair at placement, at the slow corner
in mode func with 5% OCV, 0.2 ns of uncertainty and ideal clocks. They come
from ``build/flow/q7/report-3_place/path_groups.txt`` (``make -f flow/flow.mk
flow-paths FLOW_RUN=q7``). Levels count the cells of the worst path of a group
without buffers, and cell delay is their share of that path, which includes
the slow edges of cells that drive long wires. The target at placement is a
WNS of -0.375 ns. The run reached -6.58 ns with 4,411 ns of TNS, so every
group below misses it.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
     - endpoints
     - levels
     - cell delay (ns)
   * - ``u_tcm.g_capture.word_q``
     - ``u_pipe.rsp_check``, ``u_pipe.rsp_data``
     - -6.58
     - 78
     - 25
     - 12.07
   * - ``u_pipe.sb_match_address``
     - ``u_pipe.d_held_data``, ``d_held_strobe``, ``u_data_array.g_decode.held``, ``u_tcm.held``
     - -5.42
     - 96
     - 16
     - 9.68
   * - ``u_axi_master.beat_valid``
     - ``u_data_array.din_q``
     - -4.95
     - 84
     - 12
     - 7.08
   * - ``u_apb_regs.first_bit``, ``second_bit``
     - ``u_data_array.din_q``, ``u_tcm.din_q``
     - -4.95
     - 53
     - 8
     - 11.04
   * - ``u_pipe.stop_address``
     - ``u_pipe.rsp_err``, ``rsp_valid``, ``m_req_ready``, ``hold``, ``u_store_buffer.pass_data_q``, ``u_miss.state``, ``u_tag_array.touch_q`` and more
     - -4.69
     - 71
     - 21
     - 6.65
   * - ``u_data_array.g_capture.word_q``
     - ``u_store_buffer.pass_data_q``
     - -3.98
     - 15
     - 13
     - 10.21
   * - ``u_data_array.g_capture.word_q``
     - ``u_bg_check.wb_data``, ``wb_tag_value``, ``wb_way``, ``wb_tag_ways``
     - -3.75
     - 94
     - 24
     - 9.25
   * - ``axi_wready``
     - ``u_axi_master.axi_wdata``, ``axi_wstrb``, ``axi_awaddr``
     - -3.36
     - 56
     - 7
     - 4.05
   * - ``u_store_buffer.last_live``
     - ``u_data_array.din_q``
     - -2.74
     - 50
     - 17
     - 6.26
   * - ``u_pipe.d_held_strobe``
     - ``u_pipe.event_corrected``
     - -2.51
     - 1
     - 10
     - 7.38

What each calls for:

- TCM into the response. Channel 3 lies at the south edge, the response
  registers in the north third of the west band, so correction, the TCM half
  select, the OR with the cache result and the check bits (18 to 25 levels)
  share the cycle with up to 1.5 mm of wire. The TCM's own result could be
  registered in its channel, or the response check bits built from per-lane
  parts after the OR.
- Held lanes. The held-store match now feeds the held lanes of every channel
  as well as ``d_held_data``, through 12 to 16 levels.
- SRAM write words. The fill beat, the drain select and the injection mask
  reach the channels' ``din_q`` registers through the encoder in the same
  cycle. The injection mask comes from ``first_bit`` and ``second_bit`` of
  the APB registers in the east band, over 1.2 mm from the west band, through only
  8 cells. A copy of the mask registered on the clk side in the west band, or
  the masks applied a cycle earlier, would take the wire out of this path.
- Stop decision. ``stop_address`` reaches about 80 control registers in the
  pipeline, store buffer, miss logic and tag array through 16 to 21 levels.
- Store pass through D. The captured data word reaches ``pass_data_q``
  through 13 levels.
- Background checker. Its write-back word and tag are corrected in the
  cycle of the capture, through 23 to 24 levels. The write-back waits for a
  later idle cycle anyway, so the checker can register the captured word (or
  its syndrome) first.
- AXI write ready. ``axi_wready`` reaches 56 flops through seven cells, and
  its fanout and wire set the path (7.5 - 2.7 - 0.2 = 4.6 ns). A registered
  ready or a skid register would cut it.

The run before the grouping by channel (q6) had its worst paths in the
background checker (-4.89 ns), in ``m_req_we`` into the store buffer
(-3.85 ns) and in the held-store match (-3.76 ns). The first two fell to
-3.75 ns and out of the list, the TCM response became the worst.

Read side of the D stage, runs d0 to d9
---------------------------------------

Run d0 placed the committed RTL again and reproduced run q7 exactly
(-6.582 ns, -4,410.7 ns of TNS). Runs d1 to d9 placed the read-side changes
below with the flow as committed, three threads each::

   make -f flow/flow.mk flow-place flow-report flow-paths FLOW_RUN=d7 FLOW_CPUS=3-5 NUM_CORES=3

Run d7 is the RTL as it now stands: 25,952 logic cells and 4,971 flops at
``STORE_ENTRIES = 12``, against 25,054 and 4,842 in run d0, and 12 of 12
bench runs pass. The table gives the worst slack of each read-side group in
ns, read from ``report-3_place/path_groups.txt``, with the number of
failing endpoints. Paths from the ``scan_en`` input are left out.

.. list-table::
   :header-rows: 1

   * - group (endpoints)
     - d0
     - d3
     - d7
   * - response (``rsp_data``, ``rsp_check``), all starts
     - -6.58 (78)
     - -3.91 (78)
     - -4.73 (78)
   * - held-store match (``d_held_data``, held lanes, and now
       ``match_youngest``, ``match_strobe`` in A)
     - -5.42 (96)
     - -1.55 (104)
     - -1.99 (104)
   * - stop and decisions (``rsp_err``, ``rsp_valid``, ``m_req_ready``,
       ``hold``, ``x_pending``, ``u_miss``, ``touch_q``, ``pass_words_q``,
       ``inject_consumed``)
     - -4.69 (25)
     - -2.36 (17)
     - -2.94 (21)
   * - store pass (``pass_data_q``)
     - -4.62 (64)
     - -2.10 (62)
     - -2.77 (64)
   * - whole design, WNS and TNS
     - -6.58, -4,411
     - -3.91, -3,762
     - -4.73, -5,183

The target of -0.375 ns is not met, and the figures of one run are not
steady. Logic that no change touched moved by up to 2.6 ns from run to
run, for example the core port into the store buffer's age matrix
(-1.8 ns in d3, -4.0 ns in d6) and the held-store match in A (-1.55 ns in
d3, -4.14 ns in d6). A change of less than about 1.5 ns can therefore not be
ranked by one placement each. The whole-design WNS and TNS of every run:

.. list-table::
   :header-rows: 1

   * - run
     - change (each on the one before unless said)
     - WNS (ns)
     - TNS (ns)
   * - d0
     - committed RTL
     - -6.58
     - -4,411
   * - d1
     - match in A, TCM flag from M, lanes zeroed in the channels, new
       response select
     - -6.52
     - -3,802
   * - d2
     - errors judged on used words in the channels, tag hit without the
       priority, pseudo-LRU read in M
     - -4.69
     - -2,150
   * - d3
     - channel results kept as nets
     - -3.91
     - -3,762
   * - d4
     - error flags from a syndrome table
     - -5.10
     - -4,289
   * - d5
     - channels joined in a chain of kept steps (dropped)
     - -4.77
     - -3,747
   * - d6
     - d4 with the late selects split per byte lane
     - -5.36
     - -6,010
   * - d7
     - TCM error without the address term (RTL as it stands)
     - -4.73
     - -5,183
   * - d7b
     - d7 without the split selects
     - -6.50
     - -6,251
   * - d8
     - d7 with a copy of the injection mask in the pipeline (dropped)
     - -5.34
     - -6,048
   * - d9
     - d7 with the flags ORed from the flips again (not kept)
     - -5.19
     - -2,733

Held-store match in A. The request's address and set of older entries are
known in A, and an entry of that set keeps its address, strobes and the
bytes under them until it is freed. So the store buffer now compares the
address and picks the youngest matching entry of each byte lane in A,
less an entry freed at edge 1, and registers that one-hot choice and the
lane strobes (104 flops). M only reads the bytes through a 12-way AND-OR,
and the held lanes leave from a flop and one gate. The result is the one
a match in M gave, and the plan says so. Of the 16 levels into
``d_held_data`` in d0 (-5.42 ns), none fail in d1 to d9. What fails now is
the A-stage choice (-1.4 to -3.4 ns), mostly the broadcast of
``sb_match_address`` over the entries, which the placer spreads over the
whole height of the west band, and ``entry_free`` from
``u_lockstep.mismatch``.

TCM flag and pseudo-LRU. ``d_tcm`` is a flop loaded from the M address,
so the 20-bit compare of ``stop_address`` (``d_address``), which in d0 fed
the response zeroing and the stop through a chain of ``buf_1`` fan-out
cells, is gone. The pseudo-LRU tree of the request's set is read in M with
the touch of that cycle applied, and the touch pending in D is applied to
the registered tree, so D sees what a read in D saw.

Merge and response select. Each channel now gives zero in the lanes that
a held store replaces, so the merge is one OR of the three results and
the held bytes. In the TCM one flop per SRAM and lane (read and not held)
replaces both the half select and the held lanes. The held check bits and
the injection are added ahead, off the late path, so a late word passes
the OR, an XOR and the response select.

Errors of used words. The pipeline works out in M which words the
request takes a byte of, and the channels register this beside their
captures and flag errors of those words only, so ``data_bad``, ``tcm_bad``
and their ``fixed`` partners are ORs of channel outputs. The tag array
gives ``hit_any`` without the lowest-way priority.

Kept channel results. Synthesis of the flat design had folded the west
band's OR into AND-OR gates of another channel. In d2 a word of channel 2
went through an ``a221oi_1`` at x = 939 um in channel 3, and a TCM check
bit through gates in channel 2 and east of the tags, before turning west.
The results of the data array, the TCM and the tag array are now kept
nets, so every such gate takes one channel's output.

Error flags. The flags of each word read a 128-entry table of the
syndrome (``lsu_ecc_pkg::correctable``) instead of ORing the 32 flips,
which are spread along the word beside the correction. This is the same
function (a random comparison with ``lsu_ecc_dec`` over 200,000 words with
up to four flipped bits and random words matched), and it saved 750 cells.
Run d9 put the OR of the flips back: -5.19 ns against -4.73 ns, with 690
more cells.

Late selects per lane. The hit selects in the data channels and the
response select in the pipeline each drove 78 loads, which the repair
buffered as chains of up to eight ``buf_1`` cells (about 4 ns in run d5).
Each is now formed once per byte lane (and once per check word) from a
flop of that lane: the channel's open-lane flags, and ten kept copies of
the store flag in the pipeline. A select then drives about eight bits.
Without this (d7b) the run was 1.8 ns worse than d7.

TCM error. The TCM judges only words that it read, so an uncorrectable
word implies a TCM access, and the response select takes ``tcm_bad``
without ``d_tcm``.

What holds the rest. In every run the placer, which is not timing driven,
puts much of the D stage outside the west band. In d0 ``hold``,
``stop_cancel``, ``x_pending`` and ``m_req_ready`` sat at x = 1,550 to
1,580 um, and in d7 the TCM error passes a gate at x = 1,679 um in the east
band, and a gate two steps before ``rsp_check[11]`` sits at x = 1,527 um. Long nets are left
on single-drive cells (``o21ai_1``, ``nand3_1``, ``a221oi_1`` have no
larger size in the kit), at 1.5 to 2 ns a net, and fan-out trees come out
as chains of ``buf_1``. The APB injection mask also draws the response's
last gates east (``u_apb_regs.first_bit`` into ``rsp_check``, -3.86 ns in
d7). A copy of the mask in the pipeline (d8) needed a comparison with the
live mask, so that an injection rewritten while armed still flips the new
bit, and that made the path longer. The copy belongs in the APB
registers. Joining the channels in a chain of kept steps (d5) did not
keep the gates in the west band either.

Ports between units changed by this work:

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - change
   * - ``lsu_pipe``, ``lsu_store_buffer``
     - ``sb_match_address``, ``sb_match_older`` (``match_address``,
       ``match_older``)
     - the request in A; ``match_data`` and ``match_strobe`` still belong
       to the request in M
   * - ``lsu_pipe``, ``lsu_data_array``, ``lsu_tcm``
     - ``used_words`` (``used_next``), 2 bits, new
     - words of the request in M that take a byte from the SRAM
   * - ``lsu_data_array``, ``lsu_tcm``
     - ``single``, ``double``
     - now only for used words
   * - ``lsu_tag_array``, ``lsu_pipe``
     - ``hit_any`` (``tag_hit``), new
     - some way hits, without the priority
   * - ``lsu_pipe``, ``lsu_tag_array``
     - ``plru_set``
     - the set of the request in M; ``plru_victim`` still in D

Not run: the clock tree, global route and any timing after placement,
mutants and coverage, and a placement of each change on its own. The
bench was run through ``signoff run signoff/lsu.toml --only
lock,design,bench`` after every change.

Write side and the repair bound, runs w1 to w6 and p7
=====================================================

The write-side groups of run q7 (``axi_wready``, the injection mask, the
fill beat and the held-store head into ``din_q``, and the background
write-back) were worked on in parallel on the RTL of run m12, placed as runs
w1 to w6 (-5.71 ns to -4.64 ns). Two self-contained changes were taken:

- The APB registers decode the injection word mask into 39 flops when
  INJECT is written, and each target's armed flag is a flop of its own, so
  the channels take both straight from flops. The mask group
  (-4.95 ns in q7) met in every run after w1.
- The AXI master loads its write address, data and strobes through a clock
  gate, so that the readies drive one gate enable instead of about 100 flop
  enables. The ``axi_wready`` group (-3.36 ns) met in every run after w1.

The rest of that work was not taken. It registered the check bits of every
write source, moved the drain to a registered copy of the head, read a row
with a correctable error a second time, and so changed the store drain rate
(one store every three cycles instead of one a cycle) and the background
cadence. Those are changes of the architecture, which would need a review
of their own, and their groups improved by only 1 to 3 ns in placements
whose unchanged paths moved by up to 2 ns from run to run.

The larger gain came from the flow. Setup repair at placement was bounded to
100 passes, and in run d7 it stopped with the worst path still at the
bound. The repair after the clock tree of run g2, with no such bound, took
the RTL of run m12 from -7.05 ns to -1.95 ns. Run p7 placed the read-side
RTL of run d7 again with 3000 passes:

.. list-table::
   :header-rows: 1

   * - run
     - repair passes
     - WNS after repair (ns)
     - WNS placed (ns)
     - TNS placed (ns)
     - cell area (um2)
   * - d7
     - 100
     -
     - -4.73
     - -5,183
     -
   * - p7
     - 3000
     - -0.94
     - -2.13
     - -364
     - 625,872

The repair took six minutes on four threads. The 1.2 ns lost after it come
from taking out chains of rebuffer cells and from legalization. The worst
groups of p7 are the request inputs into the SRAM pin registers
(``m_req_be`` into ``u_data_array.write_seen``, -2.13 ns, 15 cells) and
the captures into the response (-0.99 ns, 25 cells), into the background
write-back (-0.95 ns) and into ``rsp_data`` (-0.84 ns). ``flow/config.mk``
now sets 3000 passes.

Request inputs into the SRAM pin registers, runs i1 to i3 (not taken)
=====================================================================

In run p7 the port paths into the pin registers went through the drain
clash, the drain and write-back enables and an OR of all eight write
enables before they reached ``u_data_array.write_seen`` (15 cells,
-2.13 ns). A rework of the arbitration before A formed the request's part
once as kept nets (a request, the cache words and TCM SRAMs it reads, the
clash with each drain) and every other term from flops first, so that each
enable became one AND-OR of a flop term with a port net. It relied on two
claims held by new assertions: a write never meets a read of the request in
one SRAM, and the write flag comes with its set from the other sources'
row. The assertions passed the twelve bench runs in a bench built by hand
with ``--assert`` (the sign-off bench builds without it), and none was seen
to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - group (worst slack, ns)
     - p7
     - i3
   * - ``m_req_be`` into ``u_data_array.write_seen``, ``write_set``, ``read_q``
     - -2.13, -2.09, -1.68
     - met
   * - ``m_req_be`` into ``u_data_array.enable_q``, ``write_q``
     - -1.87, -1.61
     - -0.45, -0.40
   * - ``m_req_addr`` into ``u_data_array.row_q``, ``u_tcm.row_q``
     - -0.79, -0.75
     - -1.00, -0.79
   * - ``m_req_addr`` into ``u_store_buffer.last_live``, ``written``
     - -0.86, -0.72
     - -1.05, -0.99
   * - ``m_req_valid`` into the age matrix and lane gates
     - -0.64, -0.68
     - -0.88, -0.87
   * - whole design, WNS and TNS
     - -2.13, -364
     - -2.59, -666

Run i3 (25,757 logic cells) met the port groups that it aimed at, but the
whole design got worse. Its worst path, ``u_store_buffer.last_live`` into
``u_tcm.din_q``, was not touched, and paths from ``scan_en`` with no logic
moved from -0.58 ns to -0.97 ns between the two runs, so differences under
about 1 ns between single placements are noise. Since one placement did not
show a gain and the new assertions had not been seen to fail, the rework
was not taken into this RTL. It is the next step for the port groups,
together with the held-store allocation fan-out and the drain clash into
``last_live`` and ``written``, which stay open.

Timing-driven placement, runs t1 to t4
======================================

The frozen RTL (commit 951441a) was placed again with timing-driven global
placement (``runs/timing_driven.rst``). No RTL change was made. The groups
that still fail at placement, from ``report-3_place/path_groups.txt``:

.. list-table::
   :header-rows: 1

   * - run
     - start
     - end
     - slack (ns)
     - endpoints
     - levels
   * - t1
     - ``u_store_buffer.last_live``
     - ``u_tcm.din_q``
     - -0.11
     - 2
     - 11
   * - t3
     - none
     -
     -
     -
     -
   * - t4
     - ``m_req_be``, ``m_req_addr``
     - ``u_data_array.write_seen``, ``write_set``, ``read_q``, ``enable_q``
     - -0.07
     - 9
     - 15

The tag compare into the response, which failed by 2.08 ns in run main2,
and the captures into the checker's write-back meet in all three. The
request inputs into the SRAM pin registers, the group that the rework of
runs i1 to i3 aimed at, are the worst of run t4 at -0.07 ns, within the
target of -0.375 ns, so that rework stays out.
