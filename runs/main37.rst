Run main37: make signoff of commit b7cafd5 from a clean checkout
================================================================

A clean checkout of commit 6c0c9c8, ``make signoff`` (run ``main``, eight
threads on cores 0 to 13, ``ROUTE_THREADS`` 14), brought to commit
b7cafd5 during its placement, before its tree stage. Commit b7cafd5
changes only files that the tree stage and the stages after it read
(``flow/hold_loads.tcl``, ``flow/post_global_route.tcl``,
``flow/pre_fillcell.tcl``, ``flow/eco_route.tcl``), so this is the run
that ``make signoff`` on commit b7cafd5 makes. Until the global-route
stage's setup repair it repeats run main36 figure for figure.

Commit b7cafd5 shortens the run: the global-route stage repairs setup in
one round (run main36 ran two), and the fill step runs one full round
and then the last round (run main36: two full rounds and the last), whose
reroute now takes the router's marker nets too. It also reads the setup
slack of a hold pass's failing pins once a pass; the stage's hold step
took as long as before (below), since its time lies in the incremental
global route that follows each delay cell that ``insert_buffer`` puts in
(``FastRouteCore::run`` under ``insert_buffer_before_load_cmd``, read
from a stack of the running process), not in the setup search.

.. list-table::
   :header-rows: 1

   * - step
     - run main37
     - run main36
   * - synthesis
     - design area 1,439,837 um2 at the floorplan, 14:54:50 (1 min after the start)
     - the same
   * - placement on a global route, before and after its repair
     - -4.472 ns, -1.123 ns; placement ended 15:35
     - the same
   * - tree stage
     - ended 16:05 (1 h 12 min after the start; the CI run of commit b7cafd5 shared the cores from 15:01 to 16:03)
     - ended 1 h 4 min after the start
   * - clock balance
     - 4,901 registers at 3.466 ns (2.895 to 6.935), 634 beyond 0.5 ns of the mean; passes: 263, 2 and 202 beyond; 307 cells, registers at 6.566 ns (3.947 to 7.318)
     - the same
   * - first global route after the tree
     - 46 overflows (42 on Metal4), 4.961 m
     - the same
   * - after the stage's last incremental route
     - -4.549 ns, 24 slew and 10 capacitance pins
     - the same
   * - setup repair
     - one round, 39 min: -3.028 ns, 9 slew and 4 capacitance pins
     - two rounds: -3.028 ns, -2.993 ns
   * - hold at load pins
     - 1,220 delay cells in six passes, 37 min (1,075 endpoints under 0.05 ns at the first pass, 23 left for want of setup slack at each); the flow's hold repair then 25 cells
     - 1,219 cells in six passes, 43 min
   * - end of the global-route stage
     - -3.024 ns setup, +0.012 ns hold (flow estimate), 9 slew and 4 capacitance pins; 2 h 6 min
     - -2.989 ns, +0.017 ns; 2 h 53 min

The clock balance leaves 202 registers beyond 0.5 ns of the mean after
its third pass where its second pass had left 2: it stops at the first
pass that leaves none, or after three, and keeps the last pass, not the
best one (``flow/clock_balance.tcl``). The same holds in run main36.

Detailed route and fill step
----------------------------

The detailed route (fourteen threads, 18:11 to 19:25, 1 h 14 min) ran
its nine rounds to 42,992, 23,541, 23,453, 3,830, 848, 427, 338, 227 and
182 violations, 4.225 m of wire after its fourth round (run main36: 230
violations).

The fill step began at 19:25. On the route's extraction the session read
-1.92 ns of setup and -0.46 ns of hold. Its round repaired 15 fanout and
2 capacitance pins (16 buffers), put 186 hold cells at load pins, sized
272 cells for setup, padded 208 of 264 registers that missed setup with
259 useful-skew cells (16 cells taken out again, 4 of them for hold
alone), put 15 more hold cells in, and routed 1,347 nets again (74 of
them in router markers; 7,936 to 130 violations in 16 minutes). Its
antenna steps left 167, 9 and 0 nets over the ratio, and 30 signal nets
stayed in router markers (20:42). On the round's route, extracted again
(``5_3_eco1.odb``), the session read -3.14 ns of setup and -0.48 ns of
hold: the round left setup 1.2 ns worse than it found it, a cause not
read yet.

The last round put 38 hold cells at load pins in three passes, and the
step then stopped (20:43, 1 h 18 min into the step) in the pad take-back
with ``GRT-0703`` ("No segment was found in the routing that connects to
the pin position"): ``remove_buffers`` joins the pad's two routed nets,
and the incremental global route that ``eco_start`` had opened could not
update the joined net. ``make signoff`` therefore stops in the fill step
on commit b7cafd5, and on commit fa437d8, which has the same last round
(run main36 was stopped before it). No final database, GDS or sign-off
of this run exists.

The last round on the saved ``5_3_eco1.odb``, in a session of its own
----------------------------------------------------------------------

Both orders of the last round were run on this run's ``5_3_eco1.odb``
and ``5_3_eco1.spef`` in a scratch session, after an incremental global
route opened and closed, as the step's round leaves it:

- the last round of commit b7cafd5 (one thread) stopped with
  ``GRT-0703`` in the take-back, as the step did;
- the last round with the pads taken back before the incremental route
  opens, and each joined net's pins connected again once it is open, so
  that the incremental route routes it anew (fourteen threads), passed the
  take-back: 12 port registers more than 0.1 ns beyond their bound
  (port registers' mean 6.159 ns), 23 data inputs under the 0.04 ns hold
  margin, 1 pad cell removed, 32 registers still beyond or under with no
  pad left in front of them. The session read -3.08 ns of setup and
  -0.48 ns of hold before it, then put 43 hold cells at load pins and
  routed 115 nets again, 30 of them in router markers.

That session then ended the last round (40 minutes on fourteen threads,
sharing cores with a CI run): the reroute of 115 nets went from 1,510 to
13 violations in sixteen passes, its antenna round left 2 nets and then
0 over the ratio, and 12 signal nets stayed in router markers. Its
database was extracted again (``flow/eco_extract.tcl``) and timed with
the flow's two corners in one session: -3.16 ns of setup
(``u_tcm.write_q[2]``, then ``u_tcm.enable_q[2]`` and
``u_apb_regs.inject_response``) and -0.47 ns of hold, at SRAM data inputs
(``u_data_array.u_data_w1_odd.u_macro/A_DIN[21]``, then ``A_DIN[16]`` and
``A_DIN[4]`` of way 0's odd macro), which the hold step at load pins
leaves to the flow's own hold repair, since it puts cells only at
register inputs. On run main35 the same kind of estimate had read -0.45
ns of hold and sign-off, one corner at a time, read hold met; whether
that holds here is not known, since this database was neither finished
nor signed off. Whether the joined net of the removed pad was routed to
every pin was not checked.
