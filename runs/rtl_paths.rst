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
