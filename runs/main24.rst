Runs main23 and main24: scan_en in the functional mode, the balance with register groups, buffer runs removed on the global route
====================================================================================================================================

Run main22 (``runs/main21.rst``) met the clk port skew but was not
recorded: its repair round moved 4 capture flops beyond 50 um of their
SRAM pins, its worst setup path was a change of ``scan_en`` into an APB
read-data flop, and five runs of single-load rebuffer cells were left on
its route. This record covers the fixes, run main23 (run main22's route
with the new repair round, which did not run) and run main24 (run main21's
tree through the global-route stage, the route and the repair round of
the new flow).

Constraints: scan_en in the functional mode
-------------------------------------------

Run main22's worst setup path, read by sign-off on commit 0b3e006::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_apb_regs.apb_prdata[11]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by pclk)
   Path Group: path delay
     4.1276   u_apb_regs.read_hold[1]$_DFF_P_/CLK (reference pin of the input delay)
     7.1276   input external delay
     8.6278   u_apb_regs.apb_prdata[11]$_DFFE_PN0P_/SCE
     7.5000   max_delay
    -1.4812   slack (VIOLATED)

``scan_en`` was timed as a ``clk`` input, 3.0 ns after the clk tree's
mean arrival, and reached chain 7's ``pclk`` flops through the crossing
bound of one ``clk`` period, which ``-ignore_clock_latency`` does not take
off the reference pin's arrival: 0.4 ns were left for a tree that feeds
5,000 scan enables. No layout meets that. Two other forms were tried
with ``signoff run --only sdc,constrained,exceptions,slack`` on run
main22's database before the one kept:

- ``set_false_path -setup`` between the clocks through ``scan_en``, with a
  ``pclk`` input delay added: ``constrained`` failed (no bound on the
  paths to 117 ``pclk`` and 5,033 ``clk`` scan enables) and ``exceptions``
  found that neither false path matched a path.
- ``set_max_delay 20.0 -ignore_clock_latency`` from ``scan_en`` to
  ``pclk``: ``constrained`` and ``exceptions`` passed, ``sdc`` failed on
  the specification's limit of 7.5 ns on max delays.

The functional mode now holds ``scan_en`` at 0, as the application ties
it (``doc/integration.rst``), next to ``test_mode``; shift holds both at
1, so the enable does not keep one value in every mode. The flow repairs
against ``flow/flow.sdc``, the functional constraints with ``scan_en``
free, so that the scan links between flops stay timed for its hold
repair, and with no setup target from ``scan_en``. On run main22's final
database and the flow's extraction, the functional constraints of commit
87fd3b5 give -1.02 ns over 159 endpoints at the slow corner (an own
OpenSTA read, not sign-off):

.. list-table:: failing endpoints of run main22, func, slow corner, by start and end register
   :header-rows: 1

   * - endpoints
     - from
     - to
   * - 32
     - ``m_req_addr``
     - ``u_tcm.row_q``
   * - 26
     - ``m_req_addr``
     - ``u_data_array.row_q``
   * - 26
     - ``u_tag_array.capture_w01``
     - ``u_pipe.rsp_data``
   * - 12
     - ``m_req_addr``
     - ``u_store_buffer.written``
   * - 10
     - ``u_data_array.g_capture``
     - ``u_bg_check.wb_data``
   * - 53
     - ``m_req_addr``, ``m_req_be``, capture flops
     - other SRAM input registers, ``u_pipe.rsp_check``, ``u_store_buffer``

With these constraints ``signoff run --only sdc,constrained,exceptions,crossings``
on run main22's database passes all four (23, 19, 3 and 9 items); the
timed endpoints go from 30,534 to 25,384, since the scan inputs of the
flops are no longer timed in the functional mode, and the exceptions
from 13 to 14 (the case analysis on ``scan_en``).

Most of what is left are requests from the main core into the registers
at the SRAM pins, which the floorplan keeps beside their SRAMs, and the
SRAM read paths into the response registers.

Run main23: the repair round alone, from run main22's saved route
-----------------------------------------------------------------

Run main23 took run main22's route as saved before its repair round
(``5_2_route_drt.odb``) through the repair round of commit 1c098b3 alone
(``make flow-eco``, seven threads). Its first attempt stopped at once:
the removal of the buffer runs was first written into the repair round,
and ``remove_buffers`` stopped there with::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The global router merges the two nets of a removed buffer on its own
routes; on guides read back from a routed database it finds no segment
at the buffer's pin. On a global route of the stage's own the same 26
buffers go and their nets get new guides, so the removal moved to the
global-route stage. The second attempt stopped in ``hold_at_loads``::

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
   'u_data_array.g_capture\[1\].word_q\[21\]$_DFF_P_/SCD'

since the capture flops were held against any change; they are now held
only around the sizing. The third sized setup from -1.15 to -1.131 ns
(402 cells, held at ``u_tcm.enable_q[0]`` behind the buffer run), put in
10 hold cells and stopped in the first detailed route with 83 errors
such as::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 23.1) end=(27.36, 22.68), layer Metal3 on net axi_rready

on wires read back from the saved route, most of them at the west-edge
pins. The repair round inside the route stage, in the process that made
the route, does not read them back and ran in runs main21 and main22, so
``make`` keeps it there; the standalone round (``make flow-eco``) is left
with this failure stated at its target. The same runs showed that every
detailed route in the round starts again from the router's first pass
over the whole block (run main22: 12,492 violations after it, 10 after
the sixteenth, about 17 minutes), so the round routes the marker nets no
more and takes two antenna rounds at most (commit ba208b9).

Run main24: the global-route stage
----------------------------------

Run main24 is run main21's tree database (as run main22's) taken through
the global-route stage of commit 1c098b3, on two threads pinned to two
cores::

   make -f flow/flow.mk orfs-do-5_1_grt FLOW_RUN=main24 FLOW_CPUS=7,14 NUM_CORES=2

The balance's register groups in this run are those of commit 6dcab0b (a
delay cell drives each group); commit f51c47c drives them by a buffer,
after run rd21 (``runs/revb.rst``).

.. list-table:: the balance on the global route, slow corner
   :header-rows: 1

   * - step
     - target (ns)
     - delay cells
     - registers (ns)
     - beyond 0.5 ns of the mean
   * - before
     -
     -
     - 2.791 to 4.182, mean 3.221
     - 244
   * - pass 0
     - 3.813
     - 22
     - 3.052 to 4.154, mean 3.671
     - 4
   * - pass 1
     - 3.894
     - 75
     - 3.311 to 4.159, mean 3.818
     - 2
   * - pass 2
     - 3.982
     - 158
     - 3.557 to 4.126, mean 3.938
     - 0

The SRAM branch took 2 cells and leads by 1.547 ns (1.583 before). The
first global route after the balance has no overflow (demand 549,303,
4.83 m). The stage's setup repair went from -3.91 ns (TNS -875 ns, 881
endpoints) to -1.55 ns (TNS -537 ns, 527 endpoints), held at
``u_pipe.rsp_check[6]``; run main22's ended at -2.49 ns with ``scan_en``
in the constraints. Its hold step put 480 delay cells at load pins and
left 46 endpoints for want of setup slack. After the stage's last
incremental route, 21 buffers in 4 runs of single-load rebuffer cells
were removed (``FLW-0956``); setup then read -2.752 ns on the stage's
estimate, with 21 slew and 5 capacitance violations, and the repair after
it left 1 and 2. The stage took 76 min on two threads.

Run main24: the detailed route
------------------------------

The detailed route of commit ba208b9 runs on eight threads pinned to
eight cores (the other six ran revision B's run rd22)::

   ROUTE_THREADS=8 make -f flow/flow.mk orfs-do-5_2_route FLOW_RUN=main24 FLOW_CPUS=0-7 NUM_CORES=8

.. list-table:: router violations after each round
   :header-rows: 1

   * - round
     - run main22 (fourteen threads)
     - run main24 (eight threads)
   * - 1
     - 40,070
     - 43,905
   * - 2
     - 22,774
     - 26,583
   * - 3
     - 21,583
     - 25,061
   * - 4
     - 2,919
     - 5,057
   * - 5
     - 795
     - 2,256
   * - 6
     - 317
     - 1,485
   * - 7
     - 244
     - 1,098
   * - 8
     - 215
     - 944
   * - 9
     - 117
     - 853
   * - 10
     - 88
     - 698
   * - 11
     - 31
     - 380
   * - 12
     - 30
     - 322
   * - 13
     - 30
     - 278
   * - 14
     - 10
     - 261

After its fifth round, 1,016 of its 1,485 violations are shorts and 469
spacings, and the report's boxes lie mostly in the west band: 428 in the
100 um square at x 200, y 900 um, 249 at x 100, y 1,000, 184 at x 200,
y 1,000, 168 at x 0, y 800, and 200 at y 400. After the ninth, 700 of
the 853 are on Metal2. The global-route stage's hold step put 643 delay
cells at load pins (run main22: 339), since its setup repair left more
slack to spend (46 endpoints left for want of setup slack, against 117),
and 685 of the global-route database's 1,027 hold cells lie west of x =
400 um (run main22: 412 of 723), 59 of them in x 100 to 300 um, y 800 to
1,100 um (run main22: 24). The route was in its fifteenth round when
this record was written; its end, the repair round and the sign-off are
not in it.

A detailed route on a final route loaded afresh
-----------------------------------------------

Run dt1 loads run main22's final route (``5_route.odb``, after its repair
round and fill) in a new session, destroys the wire of one net
(``net17680``, in run main22's Metal5 short) inside an incremental global
route, and runs ``detailed_route`` with two rounds on seven threads. It
read the database without ``DRT-1010``, began at 57 violations, ended at
12, and took 3 min 3 s. The repair round inside the route stage restarts
from about 12,000 violations and takes about 17 minutes a route (run
main22), and the same round from the route saved before it stopped with
``DRT-1010`` (run main23).

Run eft1 takes the repair round of commit 3628cd7 (``eco_repair`` of
``flow/eco_route.tcl``, hold margin 0.04 ns) onto the same final route,
loaded afresh, with its fill cells taken out first, on three threads. With
the round's own extraction in that session it stopped in its first
detailed route with the same ``DRT-1010`` errors as run main23 (on
``axi_araddr[12]``, ``axi_rready`` and others): the extraction, not the
saved route, leaves the wires that the router cannot read back. With the
extraction's parasitics read from the flow's ``6_final.spef`` of another
session instead, the round found setup at -1.17 ns and hold at -0.03 ns,
put in 7 hold cells, routed 176 nets again, and the router went from
2,618 violations after its first round to 262, 226, 65, 28, 27, 27 and 3
after its eighth, in about 25 minutes, and to none after its thirteenth,
where it stopped, in about 35 (run main22's round: 12,492 after the first, 10 after the
sixteenth, on fourteen threads). It then found 8 nets over the antenna
ratio; its antenna step had not ended when this record was written. The repair round
therefore belongs on the final route, loaded afresh, with its parasitics
from an extraction in a session of its own; the flow does not do that
yet (test script outside the repository).
