Views of run main8, and the strip check on runs main8 and rc7
==============================================================

We built the hand-off views of revision A from the routed database of run
main8 (flow of commit fb25b5a) and checked them, then ran the strip check on
the only databases of revision B there are, those of run rc7. Every session
ran on one core with one thread, with the results of runs main8 and rc7
linked under build/flow::

   make views FLOW_RUN=main8
   make check-views views-cases FLOW_RUN=main8
   make strip-cases REVB_RUN=rc7 SIGNOFF_RUN=main8 \
     STRIP_ODB=build/flow/rc7/results/ihp-sg13g2/lsu/base/5_1_grt.odb

Views
-----

The five openroad sessions of ``make views`` took 3 minutes together. The
first models were written right after ``extract_parasitics``, and the view
check failed on them. The block, timed from the written
SPEF, and the model disagreed, for example at the typical corner, the only
one checked then::

   FAIL liberty: m_req_valid at typ: setup slack 6.9815 ns in the model, 6.7642 in the block; hold -1.06, -1.7167

Extraction alone does not give the timer any wire parasitics. The clock
arrival at ``u_lockstep.main_valid[0]`` was 2.21 ns at the slow corner with
no parasitics, 2.21 ns after extraction and 3.20 ns once the written SPEF was
read back. The view script now reads its SPEF back before it writes the
model, as the flow's final report does.

.. list-table:: Slack of ``m_req_valid`` at the typical corner (ns)
   :header-rows: 1

   * - views
     - setup, model
     - setup, block
     - hold, model
     - hold, block
   * - extraction alone
     - 6.98
     - 6.76
     - -1.06
     - -1.72
   * - SPEF read back
     - 6.76
     - 6.76
     - -1.72
     - -1.72

After that fix the 17 sampled ports agreed within 5 ps at all three
corners with the outputs loaded with 1 fF, but at 10 fF, the load of the
constraints, every output parted by 15 to 51 ps::

   FAIL liberty: m_req_ready at slow: setup slack 3.2547 ns in the model, 3.3060 in the block; hold 4.1446, 4.0999

Two things were behind it. First, ``set_load`` in OpenSTA only ever raises
a port's load, and ``set_drive 0`` does not undo ``set_driving_cell``. After
``set_load 0.010`` a later ``set_load 0.001`` left the slack of
``m_req_ready`` unchanged, so the models still held the SDC's 10 fF loads
and its ``sg13g2_buf_4`` on every input, the ``clk`` pin among them. The view
constraints now skip the SDC's drivers and loads as they read it. The
models' clock to output fell by about 0.29 ns at the slow corner and now
matches the block timed with a bare clock and no SDC at all:

.. list-table:: Slow corner, output load 1 fF (ns)
   :header-rows: 1

   * - figure
     - models with the SDC's drivers and loads
     - models without
     - block, bare clock
   * - ``m_req_ready``, clock to output
     - 4.19
     - 3.90
     - 3.91
   * - ``m_req_addr[5]``, setup
     - 0.88
     - 1.10
     -
   * - ``m_req_addr[5]``, hold
     - 2.04
     - 1.83
     -

Second, with the SPEF read, OpenSTA takes the larger of a port's load and
its net's parasitic capacitance rather than their sum. The slack of
``axi_awaddr[20]``, whose output net carries 88 fF, does not move between
0 and 23.4 fF and moves only at 100 fF, where ``report_net`` shows 100 fF in
all. The model adds the load, about 5 ps per fF on these ``sg13g2_buf_1``
port drivers, so the block's own timing can judge the models only at the
first point of their load table. The check compares there, and the load
tables are listed as unchecked in the integration notes. The spoiled copy
of ``make views-cases`` fails on its moved arc alone and on its dropped LEF
pin::

   FAIL liberty: m_req_addr[5] at slow: setup slack 6.9039 ns in the model, 6.4039 in the block; hold -1.8271, -1.8271
   FAIL lef: 708 signal pins for 709 ports, 1 differ from the database {m_req_valid missing}

The clock group report (``make clock-groups``) extracts the same way
without reading the parasitics back, so its routed figures of run main8
carry no wire parasitics either. It was not run again.

Strip check
-----------

On the global-route database of run rc7 every item passed but the wires,
which a database without routed nets cannot show, and the GDS part failed
because rc7 has no GDS::

   PASS cells: 0 of 42642 placed cells in the strip
   PASS west: 602 of 602 west pins where the pin script on revision A's outline puts them
   PASS east: 85 east pins on the edge at x = 1737.12 um in the order and at the heights of the pin script on revision A's outline
   FAIL wires: no routed signal net in the database, so its wires cannot be judged

With revision A's database of run main8 given as the reference, the west,
north and east items passed the same way. Run main8's own routed database,
checked as revision B, failed on its outline, rows, cells, wires, vias,
supply shapes, pins and east pins (7,106 of 43,921 routed nets reach into
the strip), which exercised the wire decoding on a real route. Its GDS
failed too, with 834,091 shapes on 20 layers and 44,085 labels in the strip,
and a copy of it cut at x = 1737.12 um passed. ``make strip-cases`` saw each
bad input fail on the items it is written for.

Not run: the strip check and the views on a final database of revision B,
which does not exist yet. Run rc7 is the placement with the channels held to
70%, not the flow's own setting, but its floorplan, pins and grid come from
the committed scripts.
