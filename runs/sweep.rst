Sweep: load throughput at 6 and 12 held-store entries
=====================================================

``make sweep`` builds the bench against copies of the RTL with
``STORE_ENTRIES`` set to 6 and to 12 and runs the ``workload`` test of each
(``scripts/store_entries_sweep.sh``). It passes when both load figures agree
within 1% between the two sizes (finding R9 in ``doc/design_review.rst``).
The run on the RTL of commit 33fa56d printed::

   STORE_ENTRIES=6 load_gbps 1.0667 mixed_load_gbps 0.8002
   STORE_ENTRIES=12 load_gbps 1.0667 mixed_load_gbps 0.8002
   store_entries_sweep: PASS, both figures within 0.01 between 6 and 12 entries

.. list-table::
   :header-rows: 1

   * - ``STORE_ENTRIES``
     - back-to-back hits (GB/s)
     - loads with stores mixed in (GB/s)
   * - 6
     - 1.0667
     - 0.8002
   * - 12
     - 1.0667
     - 0.8002

The mixed phase gives the same figure at both sizes, so six entries already
hold every store of that phase until its drain. The phase does not show how
many entries a longer burst of stores would need. Each size took about
16 minutes to build at -O1 on two threads, so the sweep runs outside CI.
