Paths that need RTL changes, run q6
===================================

These are the setup groups of run q6 (restructured RTL, ``STORE_ENTRIES = 12``)
after the setup repair at placement, at the slow corner in mode func with 5%
OCV, 0.2 ns of uncertainty and ideal clocks. They come from
``build/flow/q6/report-3_place/path_groups.txt`` (``make -f flow/flow.mk
flow-paths FLOW_RUN=q6``). Levels count the cells of the worst path of a group
without buffers, and cell delay is their share of that path. The target at
placement is a WNS of -0.375 ns. The run reached -4.89 ns with 4,408 ns of TNS,
so every group below misses it.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
     - endpoints
     - levels
     - cell delay (ns)
   * - ``u_data_array.g_capture.word_q``
     - ``u_bg_check.wb_data``, ``wb_tag_value``, ``wb_way``, ``wb_tag_ways``
     - -4.89
     - 92
     - 23
     - 7.37
   * - ``m_req_we``
     - ``u_store_buffer`` lane gates, ``g_age_row`` pairs, ``written``, ``sent``, ``entry_valid``, ``slot``, ``answered``, ``passed``
     - -3.85
     - 293
     - 6
     - 2.49
   * - ``u_pipe.sb_match_address``
     - ``u_pipe.d_held_data``
     - -3.76
     - 64
     - 18
     - 8.62
   * - ``u_store_buffer.last_live``
     - ``u_data_array.din_q``, ``u_tcm.din_q``
     - -3.58
     - 155
     - 18
     - 6.67
   * - ``u_data_array.g_capture.word_q``
     - ``u_pipe.rsp_check``, ``u_pipe.rsp_data``
     - -3.55
     - 30
     - 25
     - 9.36
   * - ``m_req_addr``, ``m_req_be``
     - ``enable_q``, ``read_q``, ``row_q``, ``write_q`` of the data, tag and TCM arrays
     - -3.37
     - 33
     - 9
     - 3.27
   * - ``u_pipe.held_lanes``
     - ``u_pipe.rsp_check``
     - -3.29
     - 6
     - 14
     - 6.92
   * - ``u_pipe.q_valid``
     - ``u_pipe.a_id``, ``a_address``, ``u_tcm.row_q``, ``u_tcm.enable_q``, ``u_data_array.row_q``, ``u_tag_array.write_set``
     - -3.27
     - 83
     - 11
     - 4.39
   * - ``u_tag_array.capture_w01``
     - ``u_pipe.rsp_data``
     - -3.07
     - 9
     - 19
     - 7.87
   * - ``u_tcm.g_capture.word_q``
     - ``u_pipe.rsp_check``, ``u_pipe.rsp_data``, ``u_store_buffer.pass_data_q``
     - -2.72
     - 27
     - 22
     - 8.96
   * - ``axi_wready``
     - ``u_axi_master.axi_wdata``, ``axi_wstrb``
     - -2.23
     - 47
     - 6
     - 0.85

What each calls for:

- Background checker. Its write-back word and tag are corrected in the cycle of
  the capture, through 23 levels. The write-back waits for a later idle cycle
  anyway, so the checker can register the captured word (or its syndrome)
  first.
- Request inputs. ``m_req_we`` loads about 300 flops and clock-gate enables of
  the held-store buffer, which the placer spreads over the west band's whole
  height, so the buffer tree and the wire cost more than the six cells
  (7.5 - 3.4 - 0.2 = 3.9 ns). Fewer direct loads, for example one write enable
  for each entry from the registered one-hot slot, would shorten it.
- Held-store match. Match, youngest-byte select and the held bytes take 18
  levels in M.
- Drain into the SRAM pin flops. Drain select, encoder and injection take 15
  to 18 levels ahead of ``din_q``.
- D stage. Correction, way select and the response check bits still take 19
  to 25 levels from the capture registers (tags, data and TCM alike), and the
  held-lane merge 14.
- SRAM pin flops from the inputs. Address and strobes reach the enable, read,
  row and write flops through 7 to 11 levels against 3.9 ns, and these flops
  stand beside their SRAMs, up to 1.3 mm from the west pins.
- Replay queue. ``q_valid`` selects the A-stage request and the SRAM rows
  through 8 to 11 levels.
- AXI write ready. ``axi_wready`` reaches 47 flops through six cells but 0.85 ns
  of cell delay, so its fanout and wire set the path. A registered ready or
  a skid register would cut it.

The floorplan needs one change of structure as well. The data array's row
and write-data flops (``u_data_array.row_q`` and ``din_q``, 94 bits) each
drive the even or odd SRAMs of all four ways, which lie in channels 1 and 2.
Their nets need a vertical wire across the tag rows, where there is none, and
make up the largest group of vertical overflow in run q6. A copy of these
flops for ways 0 and 1 and another for ways 2 and 3 keeps each net in one
channel, where ``flow/capture.tcl`` places the flops beside their SRAMs.
