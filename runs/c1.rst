Run c1: setup repair at placement and the CI path
=================================================

Run c1 took the netlist of run ci through the CI path with the keep-outs of run
p1 and a setup repair in the placement stage::

   make -f flow/flow.mk flow-ci FLOW_RUN=c1
   make -f flow/flow.mk flow-report flow-paths FLOW_RUN=c1

Repair
------

The flow's placement stage repairs slew and capacitance only. The hook after
detailed placement (``flow/place_repair.tcl``) now runs ``repair_design``, then
``repair_timing -setup`` with placement parasitics, takes out chains of
rebuffer cells, and legalizes again, so ``3_place.odb`` is the repaired
database and the clock tree starts from it. ``PLACE_REPAIR_PASSES`` (100)
bounds the repair while the RTL is far from the clock::

   [INFO RSZ-0094] Found 7235 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 184 buffers.
   [INFO RSZ-0051] Resized 343 instances: 342 up, 1 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0961] 30 rebuffer cells in chains of four or more

In a trial of the same repair on run p0, ``repair_timing`` had strung 21
rebuffer cells in series on one side path, and 89 of its 195 rebuffer cells
were driven by another. The hook takes out every chain of four or more with
``remove_buffers`` on the named cells only (with no names that command strips
every buffer in the design) and repairs slew and capacitance again.

.. list-table::
   :header-rows: 1

   * - figure at the slow corner, func
     - before repair
     - after repair
   * - WNS on clk
     - -18.65 ns
     - -11.11 ns
   * - TNS
     - -30,124 ns
     - -19,119 ns
   * - violating endpoints
     - 7,235
     - 7,014
   * - worst hold, fast corner
     -
     - -0.30 ns
   * - cell area
     -
     - 580,784 um2
   * - time of the hook
     -
     - 220 s

The RTL, not the repair, sets these slacks. The worst groups after repair, from
``path_groups.txt`` (depth counts the cells of the worst path without
buffers):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ns)
     - endpoints
     - depth
   * - ``m_req_valid``
     - ``u_store_buffer.g_payload.entry_data``
     - -11.11
     - 627
     - 12
   * - ``m_req_valid``
     - ``u_pipe.m_req_ready``
     - -9.92
     - 1
     - 11
   * - ``u_data_array.g_capture.word_q``
     - ``u_pipe.rsp_check``
     - -9.76
     - 7
     - 38
   * - ``u_pipe.stop_address``
     - ``u_pipe.rsp_check``
     - -9.31
     - 7
     - 32
   * - ``u_data_array.g_capture.word_q``
     - ``u_store_buffer.g_payload.entry_data``
     - -7.99
     - 130
     - 28
   * - ``u_store_buffer.entry_valid``
     - ``u_axi_master.axi_wdata``
     - -7.88
     - 64
     - 16
   * - ``u_pipe.sb_match_address``
     - ``u_pipe.d_held_data``
     - -7.06
     - 64
     - 15
   * - ``u_tag_array.capture_w01``
     - ``u_tag_array.g_plru_group.g_set.tree``
     - -5.09
     - 192
     - 29

The request input reaches 627 entry bits through 12 cells and a fanout tree
that costs more than the cells (5.4 ns of cells in 16.5 ns). These are the
groups of run r1 again, and the restructured RTL addresses each.

CI path
-------

From the floorplan to the end of ``signoff run --early`` the run took 7 min 18 s
on 8 threads (synthesis was taken from run s12 and takes about one minute more).
``make -f flow/flow.mk flow-cases`` took 1 min 33 s, and every bad case failed
its check, the floorplan case now also on blockages and capture flops::

   FAIL blockages: 8 hard and 4 partial blockages {column gap at y = 1045.46 um} ...
   FAIL capture: 580 flops on SRAM pins, 103.6 um from the nearest at most, 1 beyond 50 um ...

Not run: the clock tree and global route of this placement, which its timing
does not merit.
