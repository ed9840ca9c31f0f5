Run main36: make signoff from a clean checkout, and the fill step's pad checks
==============================================================================

``make signoff`` on a clean checkout of commit 9ac391e (run ``main`` from
synthesis to GDS, then the sign-off command) ended SIGNOFF FAIL on items
that ``signoff/pending`` did not cover. Its verdict lines, as that run
printed them (the run was not made on this machine, and its report was
not read here beyond these lines):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``slack:hold/func/slow_1p08V_125C``
     - -0.178 ns, 1 of 10,994 endpoints, ``u_data_array.g_decode[0].open[3]`` into ``u_pipe.rsp_check[4]``
   * - ``slack:hold/func/typ_1p20V_25C``
     - -0.104 ns, the same path
   * - ``slack:hold/func/fast_1p32V_m40C``
     - -0.096 ns, 6 endpoints, ``u_data_array.g_decode[0].open[2]`` into ``u_pipe.rsp_check[4]``
   * - three more ``slack`` items
     - not named in the lines given
   * - ``clocks:port_skew/func/slow_1p08V_125C/clk``
     - 0.551 ns against 0.5, ``u_data_array.read_q[0]`` at 6.936 ns, port-register mean 6.385 ns, 1 of 2,182
   * - ``record`` (cell area, hold, power)
     - 781,840 um2, -0.178 ns, 82.38 mW against run main29's 743,860 um2, +0.012 ns, 78.48 mW

Run main35, whose figures the pending rows carried, is not what ``make
signoff`` builds: its tree was run main34's (flow of commit 0c58159), it
took up only the global-route stage with the newer flow, and its detailed
route ran on eight threads, where the flow's route and fill step run on
``ROUTE_THREADS`` (14).

Cause, by reading the flow (not yet confirmed on a layout)
-----------------------------------------------------------

Both misses lie at registers that the fill step's useful skew pads
(``flow/useful_skew.tcl``). ``u_pipe.rsp_check[4]`` was the worst setup
endpoint of the freeze's route before the repair rounds (run main35a), so
it is among the first registers padded. A pad makes the clock later and
takes hold slack from every path into the register; the hold step after
it puts a delay cell at the failing load pin only where that pin has the
setup slack for one (``flow/hold_loads.tcl``), which a register that
misses setup does not have. Nothing bounded the pad by the register's
hold slack. The pads are also timed before they are placed or routed, and
after the second round's route nothing times the clock arrivals again, so
a pad can end beyond the bound that its estimate kept.

``port_register_names`` (``flow/port_registers.tcl``) was suspected of
missing registers that reach an output off the worst path. On the
floorplan database of this run it found 2,260 port registers, and every
one of the 307 registers in the outputs' fan-in (``get_fanin
-startpoints_only``, each timed to an output) was among them, so that is
not the cause.

Change (commit 521828e)
-----------------------

- Each group of useful-skew pads is timed once it is in, and loses its
  last cell while a register of it has less than 0.1 ns of hold slack at
  its data input (or, where it had less before, less than before), as it
  already did while a register lay beyond its arrival bound.
- A last round after the second one, on its route extracted again
  (``5_3_eco2.odb``, ``eco_last_round`` in ``flow/eco_route.tcl``): delay
  cells at failing load pins where setup allows, then the pad in front of
  a register is taken out, one cell at a time, while its data input stays
  under the 0.04 ns hold margin or a port register lies more than 0.1 ns
  beyond its bound; only the nets whose pins changed are routed again. It
  adds no setup repair and no pad.

Both procedures were run on this run's tree database (``4_cts.odb``,
placement parasitics, one thread) to see them work: the pads went in on 73
of 97 registers that missed setup (9 cells taken out again, none for
hold); the take-back found no port register beyond its bound, 5 data
inputs under the margin without a pad, and removed nothing. With the
bound lowered by 0.2 ns to make it act, it found 78 port registers beyond
it, removed 22 pad cells and returned the 22 joined nets, all present in
the database. Neither run says anything of the routed layout.

Run main36
----------

A clean checkout of commit 9ac391e, ``make signoff`` (eight threads,
cores 0 to 13, ``ROUTE_THREADS`` 14), brought to commit fa437d8 (the
change of commit 521828e, with the rounds' shared steps made procedures
of their own) before the run reached the fill step; no file that an
earlier stage reads changed. It is therefore the run that ``make
signoff`` on commit fa437d8 makes.

.. list-table::
   :header-rows: 1

   * - step
     - run main36
     - run main34 or main35
   * - synthesis
     - 44 s; design area 1,439,837 um2 at the floorplan
     - the same area (run main34)
   * - placement on a global route, before and after its repair
     - -4.472 ns, -1.123 ns
     - -4.472 ns, -1.130 ns (run main34)
   * - first global route after the tree
     - 46 overflows (42 on Metal4)
     - 77 (run main35)
   * - clock balance
     - 4,901 registers at 3.466 ns (2.895 to 6.935), 634 beyond 0.5 ns of the mean; after three passes and 307 cells 6.566 ns (3.947 to 7.318), 202 beyond
     - not recorded for run main35
   * - after the stage's last incremental route
     - -4.549 ns, 24 slew and 10 capacitance pins
     - -3.698 ns, 14 and 7 (run main35)
   * - setup rounds 1 and 2
     - -3.028 ns, -2.993 ns
     - -2.630 ns, -2.613 ns (run main35)

The tree stage ended 1 h 4 min after the start, and the global-route
stage's setup rounds 2 h 10 min later. The hold step at load pins then
put in 1,219 delay cells over six passes in 43 minutes (1,072 endpoints
under 0.05 ns at the first pass; the same 23 endpoints left for want of
setup slack at every pass; run main35: 551 cells), and the flow's hold
repair found 23 endpoints. The stage ended at -2.989 ns of setup and
+0.017 ns of hold (flow estimate, global-route parasitics), with 9 slew
and 4 capacitance pins over, 2 h 53 min after it began (run main35:
-2.613 ns, -0.133 ns, 1 h 32 min). Its detailed route (fourteen threads)
ran its nine rounds in 1 h 7 min: 42,809, 23,837, 22,461, 3,786, 918,
451, 331, 251 and 230 violations (run main35, eight threads: 43,379 to
283), 4.221 m of wire. The fill step, with the change of commit 521828e,
then read -1.79 ns of setup and -0.45 ns of hold on the route's
extraction before its first round, whose hold step put 193 delay cells
at load pins in its first passes. The run was stopped in that first
round, 15 minutes into the fill step, since its fill step and sign-off
needed about three hours more than this session had; no result of the
change's pad trimming or last round on a routed layout, and no sign-off,
exists yet.
