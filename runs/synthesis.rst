Synthesis at 6, 8 and 12 held-store entries
===========================================

Runs syn6, syn8 and syn12 synthesized the first complete RTL of ``lsu`` with
the flow's own settings (flat, ``ABC_AREA = 1``, slow-corner Liberty, SRAMs
as black boxes) and ``STORE_ENTRIES`` set on the command line::

   make -f flow/flow.mk flow-synth FLOW_RUN=syn12 STORE_ENTRIES=12

The counts are read from ``synth_stat.txt`` of each run. Logic cells leave
out the 14 SRAMs, the ABC buffers (which the floorplan step removes) and the
tie cells. Area is the standard-cell area without those buffers, before scan
replacement.

.. list-table::
   :header-rows: 1

   * - run
     - STORE_ENTRIES
     - all cells
     - ABC buffers
     - logic cells
     - flops
     - clock gates
     - area (um2)
   * - syn6
     - 6
     - 23,055
     - 2,610
     - 20,429
     - 3,448
     - 32
     - 329,131
   * - syn8
     - 8
     - 25,152
     - 3,085
     - 22,051
     - 3,714
     - 34
     - 355,330
   * - syn12
     - 12
     - 34,985
     - 7,757
     - 27,212
     - 4,280
     - 38
     - 424,587

Each entry costs about 1,300 logic cells and 140 flops. Twelve entries come
nearest the planned 30,000 cells, so the flow defaults to
``STORE_ENTRIES = 12``.

After scan replacement and tie insertion at the floorplan (run r1), the same
netlist has 32,439 instances, of which 5,443 are ties: 3,069 hold the reset
pins of flops that have no reset in the RTL (every scan flop of the kit has
one), the rest tie SRAM inputs. Its cell area is 524,418 um2, so the outline
derived from the estimate of 520,000 um2 gives 47.4% utilization.

Not checked here: timing, which the placement runs report.

Synthesis of the restructured RTL at 6, 8, 10 and 12 entries
=============================================================

Runs n6, n8, n10 and n12 synthesized the restructured RTL (SRAM pins from flops,
a parallel D stage, a registered head select) with the same settings::

   make -f flow/flow.mk flow-synth FLOW_RUN=n12 STORE_ENTRIES=12

Cells and area are counted as above, from ``synth_stat.txt``: all cells less
the 14 SRAMs, the ABC buffers and the tie cells, and their area before scan
replacement.

.. list-table::
   :header-rows: 1

   * - run
     - STORE_ENTRIES
     - all cells
     - ABC buffers
     - logic cells
     - flops
     - clock gates
     - area (um2)
   * - n6
     - 6
     - 22,620
     - 2,201
     - 20,403
     - 3,866
     - 80
     - 351,537
   * - n8
     - 8
     - 24,159
     - 2,344
     - 21,799
     - 4,136
     - 98
     - 374,069
   * - n10
     - 10
     - 26,014
     - 2,629
     - 23,369
     - 4,426
     - 116
     - 401,376
   * - n12
     - 12
     - 32,667
     - 7,303
     - 25,348
     - 4,712
     - 134
     - 434,503

An entry now costs about 820 logic cells, 140 flops and 9 clock gates, against
1,300 cells before. The range of 6 to 12 entries spans 20,400 to 25,300 logic
cells, so twelve entries remain nearest the planned 30,000 and the flow keeps
``STORE_ENTRIES = 12``.

Synthesis of the RTL grouped by channel
=======================================

The RTL was then changed to give each channel its own SRAM input registers
and its own hit-way word, which the pipeline ORs in the west band. Runs m6,
m8, m10 and m12 synthesized it with the same settings and are counted the same
way.

.. list-table::
   :header-rows: 1

   * - run
     - STORE_ENTRIES
     - all cells
     - ABC buffers
     - logic cells
     - flops
     - clock gates
     - area (um2)
   * - m6
     - 6
     - 22,663
     - 2,152
     - 20,495
     - 3,996
     - 80
     - 356,456
   * - m8
     - 8
     - 23,971
     - 2,312
     - 21,643
     - 4,266
     - 98
     - 379,361
   * - m10
     - 10
     - 26,740
     - 2,634
     - 24,090
     - 4,556
     - 116
     - 411,989
   * - m12
     - 12
     - 32,410
     - 7,340
     - 25,054
     - 4,842
     - 134
     - 435,289

The repeated registers add 130 flops at every size. Twelve entries remain
nearest the planned 30,000 logic cells, so ``STORE_ENTRIES`` stays 12.
