The rtl comparison and the parameter default
============================================

In run main the sign-off tool's ``rtl`` check failed while ``equiv`` passed::

   fail registers: 1700 of 4721 registers' next states differ from the RTL
   note: 128 registers of the RTL have no partner: u_bg_check.state[0],
         u_store_buffer.match_youngest[0][0], u_store_buffer.slot[7], ...
   note: 320 registers of the final netlist have no partner

The check elaborates the RTL from ``design.json``, which names no
parameters, so it built ``lsu`` with the default ``STORE_ENTRIES = 8``. The
flow passes ``STORE_ENTRIES = 12`` to synthesis. The two designs therefore
had different held-store buffers, and every register that reads the buffer
or its age matrix differed.

The default in ``rtl/lsu.sv`` is now 12, the size chosen at the first
synthesis, so the bench, the mutants, coverage and both comparisons see the
design that is laid out. The bench passes all 12 runs at 12 entries
(``load_gbps`` 1.0667, mixed 0.8002, the figures of ``make sweep`` at 12).

.. list-table::
   :header-rows: 1

   * - RTL default
     - rtl check on the routed netlist of run main
     - time
   * - 8
     - fail: 1,700 registers and ``axi_bready`` differ
     - 836 s
   * - 12
     - all six items pass
     - 54 s

The second line was ``signoff run signoff/lsu.toml --only rtl`` against the
same routed database of run main. It failed only because ``lsu:rtl`` still
stood in ``signoff/pending``, and that row is removed.
