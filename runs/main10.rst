Run main10: the new tree, hold at the load pins and antenna repair on the global route
=====================================================================================

Run main10 takes the stages of ``make signoff`` from run main9's placement
(the flow to placement has not changed since run main9, commit 268202c) at
eight threads. Its tree stage is run ck2's (``runs/clock_tree.rst``), and
its global and detailed route use the flow as committed by the time each
stage started: the hold repair at the load pins ahead of the flow's repair
(commit 1d262b1), and ahead of the detailed route a repair of slew and
capacitance on the final global route and antenna diodes and jumpers on it
(commit b5e8e18). The repairs after the detailed route are those of commit
63eb7b8. Synthesis and floorplan are run main8's, whose supply grid keeps a
via stack on every fourth strap in the channels (run main9).

.. list-table::
   :header-rows: 1

   * - stage
     - run main8 (flow of commit fb25b5a)
     - run main10
   * - setup and hold repair at the tree
     - 602 hold cells at drivers
     - 317 hold cells at the failing pins, 3 from the flow's repair
   * - first global route after the tree, overflow
     - 0
     - 0 (demand 555,401)
   * - repair after the global route
     - 55 min, setup -0.84 ns, hold -0.37 ns (a scan link into
       ``u_tag_array.din_q[54]``)
     - 7 min, setup -0.42 ns (``u_data_array.write_set[4]``), hold
       -0.14 ns (``u_data_array.din_q[33]``); 503 hold cells at the failing
       pins, 10 endpoints left to the flow's repair for want of setup slack
   * - ahead of the detailed route
     - nothing
     - 47 buffers on slew and capacitance, 277 jumpers and 319 antenna
       diodes on the global route in three passes, 45 s
   * - detailed route, violations after each round
     - 40,465, 23,316, 21,767, 2,951, 1,039, ... 15
     - 82,003, 73,515, 69,961, then 57,609 at 70% of the fourth round,
       where the run was stopped

The detailed route of run main10 starts with twice the violations of run
main8, mostly shorts and spacing on Metal2 (41,156 and 10,465 after round
0, against 17,927 and 6,647) and Metal3 (15,316 shorts against 5,487). Its
global route has the same demand and no overflow, and its track assignment
about the same number of wires. Each round took about half an hour, and
the run was stopped in its fourth round, so the repairs after the route,
the fill, the final report and the sign-off did not run.

Runs dx9, dxa, dxb and dxc find the cause. Each runs the first round of
the detailed route alone on a saved global route and is compared at 30%
of that round, where the router reports its first count.

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - ahead of the detailed route
     - violations at 30% of round 0
   * - main8
     - run main8's
     - nothing
     - 7,818
   * - dx9
     - run main9's (old tree, supply stacks in the channels, no repair)
     - nothing
     - 7,139
   * - dxa
     - run main10's
     - nothing
     - 8,538
   * - dxc
     - run main10's
     - slew and capacitance repair, incremental global route
     - 12,344
   * - main10
     - run main10's
     - the same, then antenna diodes and jumpers
     - 16,297

The supply stacks in the channels, the new tree, the restitched chains and
the hold cells at the load pins leave the router where it was (dx9, dxa).
The repairs ahead of it double its work: the slew and capacitance repair
with its incremental global route adds about half, and the antenna diodes
and jumpers the rest. Why an incremental route of so few nets (47
buffers) costs that much was not found. The flow takes both repairs out
of the detailed-route stage again (commit e85946a), and antennas are left
to the repair round after the route.

Repairs after the route, tried on run main8's route
---------------------------------------------------

Run e8 is the first form of the repair stage, an antenna round, on run
main8's route at two threads: 265 nets over the ratio, 588 diodes, and a
detailed route from its first pass that went 8,636, 762, 579, ... 92 and
reached 6 violations after its eighth round, about an hour in all. A
second run on the same route took the repair round as committed, with its
detailed route left out: by the flow's own extraction hold was met (+0.03
ns) and setup at -4.76 ns, and sizing 500 cells took setup to -0.83 ns.
With unchanged cells locked in legalization, 875 nets were left to route
again (5,041 without the lock), 14 of them named in router markers. The
worst path left is the injection-mask net with the delay cell at its root,
which sizing cannot mend.
