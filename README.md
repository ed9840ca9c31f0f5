# Celandine LSU

The Celandine LSU is the data-side load-store unit of an automotive safety
MCU whose two RV32 cores run in delayed lockstep. It executes the main core's
loads and stores against an 8 KB four-way write-through data cache and a 4 KB
data TCM, both with SEC-DED on every 32-bit word, holds every store until the
shadow core's copy two cycles later has compared equal, fills and writes
through over an AXI4 master, checks the memories in idle cycles, and reports
errors to the safety manager and over APB. It is implemented flat, as one
level `lsu`, in IHP SG13G2 at 133.33 MHz, with 14 SRAMs.

![Routed layout of run main29 (flow of commit fcddaae from synthesis, both repair rounds on the route, fill and GDS): SRAM rows in the field, the west band with the request side, pins on the west, east and north edges](runs/main29_layout.png)

## Status

Not signed off. The RTL is frozen at commit 951441a (`doc/plan.rst`, RTL
freeze), and the figures below come from that RTL. `make signoff` runs from
synthesis to GDS and the full sign-off.

The recorded sign-off (`runs/signoff.csv`) is run main29
(`runs/main30.rst`): the flow of commit fcddaae from synthesis through
the tree, the global route, the detailed route, both repair rounds in the
fill step, fill and GDS, recorded by `signoff run signoff/lsu.toml -D
run=main29 --record` on commit 14fcf81 with the pending rows that commit
9dd52bd brings, together with the record. Verdict: SIGNOFF OPEN, 25
checks passed, open only on the four pending rows below. Closed on it: DRC (the kit's deck), the
routing check, LVS, hold at every corner in both modes, IR drop (0.51% on
VDD, 0.69% on VSS), the constraints' checks, power (78.5 mW), and every
function check. Open, each with its pending row and cause:

- slack: setup -0.886 ns at the slow corner in func (282 endpoints; the
  port inputs into the SRAM input registers and the SRAM reads into the
  response and scrub registers), met at typical (+1.013 ns) and fast;
- clocks: clk port skew 0.599 ns at the slow corner, set by a port
  register that the repair round's useful skew padded (0.428 ns typical,
  0.334 ns fast);
- antenna: 1 net over the ratio after the repair rounds;
- electrical: one tied SRAM input over the slew limit, its tie cell 264
  um away, and one buffer of the second repair round over its
  capacitance limit.

Run main29 was built step by step, not by one `make signoff` from a clean
checkout: synthesis to the global route with `make flow-grt`, then the
detailed route and the fill step with the flow's `orfs-do-` targets, the
fill step taken up again from the saved detailed route in a second
working session. The flow has changed since commit fcddaae (commits
bfc8720, f02d643, 18f0f75: rebuffer runs out of the tree stage, tie cells
at their loads, the useful skew's port bound), and no run of those
commits has been routed.

Run main29a (`runs/main30.rst`) is run main29's route after the first of
its two repair rounds, signed off while the second ran: setup -0.797 ns,
hold -0.048 ns on one scan link, 2 Metal2 spacing markers of the DRC
deck, 7 routing violations, 2 LVS shorts; the second round cleared the
DRC, routing, LVS and hold misses at a cost of 0.09 ns of setup.

Before run main29 the recorded run was run main21 (`runs/main21.rst`),
the flow of commit d0a5d2e from run main17's placement, signed off on
commit a1d7dd2.

### Earlier runs

The paragraphs below keep the figures of the runs before run main29, each
with its run record.

Against run main20d (`runs/main17.rst`), the route before the repair
round of the flow of commit e5d9c91:

| class | run main20d | run main21 |
|---|---|---|
| setup, slow, func | -3.17 ns, 1,376 endpoints | -1.33 ns, 421 endpoints (+0.50 typical, +1.56 fast) |
| hold | -0.205 ns slow, -0.142 fast | -0.022 ns fast on 2 input paths, met at slow and typical |
| slew and capacitance pins over, slow | 4 and 2 | none |
| routing check | 12 router markers | 7 violations (3 Metal4 shorts of VSS with one net, 4 Metal5 shorts) |
| LVS shorts | 6 | 4 |
| antenna nets over the ratio | 236 | 8 |
| clk port skew, slow / typical / fast | 1.137 / 0.783 / 0.579 ns | 0.820 / 0.552 ns / met |
| register clock arrivals, slow, own clock group report | 2.584 to 4.206 ns | 2.743 to 3.905 ns |
| SRAM lead, slow / typical / fast | 1.291 / 0.857 / 0.617 ns | 1.552 / 1.024 / 0.739 ns |
| power, workload | 77.2 mW | 76.4 mW |

Run main20d was the route before the repair round; run main21 is signed
off after it, and two changes to the flow come with it. The global-route
stage now repairs
slew and capacitance after its last incremental route, which in run main20
had left a 1.01 pF detour round the die's north edge (commit d0a5d2e). The
tree and its repairs estimate clock nets at 1.23 times the platform's
clock capacitance, the ratio that run main20d's extraction gives over 964
clock nets, where 1.58 had let the builder balance long straight nets
against an overestimate (commit d0a5d2e). The repair round is run main20's:
it sized setup on the extracted route from -1.35 to -1.34 ns, put in 4 hold
cells, and its antenna step took 167 nets over the ratio to 8 with 306
diodes. The clock
skew that remains comes from tree nets across the SRAM rows, which are
routed round the rows at up to five times their estimate. Since commit
a1d7dd2 the global-route stage balances the tree on a global route of its
own before its repairs: on run main21's tree (run main22) that takes the
register arrivals on the global route from 244 beyond 0.5 ns of their mean
to none, with 243 delay cells, and the setup repair on the global route
from -4.64 to -2.49 ns. Run main22 took that stage through the route and
its repair round: its clk port registers arrive within 0.5 ns of their
mean at every corner (3.409 to 3.951 ns at the slow corner), so the
clocks check fails only on its pending row; the routing check finds one
Metal5 short, LVS the same one, 7 nets are over the antenna ratio, setup
is -1.48 ns (408 endpoints, `scan_en` into an APB read-data flop) and
hold -0.0003 ns on one scan link. The floorplan check fails on it: the
repair round's legalization moved 4 capture flops beyond 50 um of their
SRAM pins. It is therefore not the recorded run (`runs/main21.rst`). A
trunk of region roots before the tree was tried and is not kept (run
tr1).

Since run main22 (`runs/main24.rst`), with the recorded figures and the
pending rows still those of run main21 under the earlier constraints: the
functional constraints hold
`scan_en` at 0, as the application ties it, and the flow repairs with it
free (`flow/flow.sdc`); timed against `clk`, it had reached chain 7's
`pclk` flops with 0.4 ns left after its input delay, which set run
main22's worst path. On run main22's database the sign-off's sdc,
constrained, exceptions and crossings checks pass with them, and its
worst setup path is then `m_req_addr[23]` into `u_tcm.enable_q[0]` at
-1.02 ns (own OpenSTA read on the flow's extraction, 159 endpoints). The
balance now pads at most 0.45 ns below the latest register and pads
early registers that share a net with a late one as a group at their
clock pins; runs of three or more single-load rebuffer cells are removed
after the global-route stage's repairs; the repair round on the route
holds the capture flops against sizing, keeps 0.04 ns of hold margin and
repeats its antenna step once more while the count falls. Run main24
(run main21's tree through the global-route stage of commit 1c098b3)
balances the registers to 3.557 to 4.126 ns on its global route (none
beyond 0.5 ns of the mean), has no overflow, and its setup repair ends at
-1.55 ns (run main22: -2.49 ns); after the stage's last incremental route
and the removal of 21 buffers in 4 runs it reads -2.75 ns on the stage's
estimate. Its detailed route converges more slowly than run main22's
(853 violations after its ninth round, against 117), most of them Metal2
shorts and spacings in the west band. The stage's hold step put 643
delay cells in (339 in run main22), with more setup slack to spend, and
685 of the global route's 1,027 hold cells lie west of x = 400 um (412
of 723 in run main22). The route had not ended when
this was written, so run main24 has no repair round, route or sign-off
figures here. The repair round of this commit has not run to its end on
a route: run main23, the round alone from run main22's saved route,
stopped in its first detailed route with `DRT-1010`.

Since run main24 (`runs/main25.rst`): the repair round after the
detailed route runs in the fill step, on the route loaded afresh, with
the parasitics of an extraction in an openroad session of its own (commit
c794063). Run main25 takes run main22's detailed route through it: 9 hold
cells, 685 nets routed again down to 2 router violations, 227 nets over
the antenna ratio to none in two antenna rounds, 54 minutes on eight
threads. Sign-off on it (commit c794063, pending rows of run main21):
SIGNOFF FAIL, 24 checks passed; antenna and clocks fail only on their
pending rows (no antenna net, clk port skew 0.411 ns); the routing check
finds 3 shorts and LVS 2; setup -1.96 ns slow and hold -0.106 ns fast
(21 scan links), both from one tree net that the antenna round's diodes
rerouted across the SRAM rows (0.344 to 0.414 pF), after the round had
timed the route. The round is therefore run twice, each time on a new
extraction; registers that still miss setup get a later clock, up to
0.3 ns above the register mean (`flow/useful_skew.tcl`; -1.02 to -0.73 ns
and 159 to 104 failing endpoints on run main22's final route, an own
OpenSTA read); and the route step stops after its ninth round, leaving
the rest to the round's routes. Run main29 is the first run of the
current flow from synthesis: to the end of the global-route stage in 58
minutes on three threads, no overflow, 297 hold cells from the stage's
hold step (run main24: 643), 63 buffers removed in 8 runs, and -2.13 ns
on the stage's estimate (run main24: -2.75 ns). Its detailed route ends
its nine rounds at 212 violations (run main24 after nine rounds: 853), and
the first repair round reads -0.79 ns of setup and -0.07 ns of hold on
the extracted route; stopped in that round's antenna step at the end of
one working session, it was taken up again from its saved detailed route
in the next, and is the recorded run (above). Revision
B from synthesis on the same flow (run rd24) overflows 74 times at its
first global route and its setup repair on the global route stood at
-4.44 ns when it was stopped. Layer
adjustments of 0.65 on Metal2 (and 0.5 on Metal3) at the global-route
stage moved the tree's routes as well and are not kept (runs main26 and
main27).

Since run main29 (`runs/main30.rst`): the tree stage's repair strings
single-load rebuffer cells end to end as well (38 `sg13g2_buf_1` in a
row on one path of revision B's run rd24), and commit bfc8720 takes such
runs out after each of its repairs and before the global-route stage's
repair. On revision B (run rd25) the stage took out 146, 79 and 11
buffers and ended at -1.76 ns on 530 endpoints (run rd24: -1.79 ns on
745); on revision A (run main30, run main29's placement) 46 and 23, -1.33
ns on 444 endpoints (run main29: -1.33 ns on 500). Revision B's balance
then padded its registers up to a few late ones, whose tree branches
cross the SRAM rows (the tag array's `din_q` at 5.55 ns, data ways 5 and
7 behind one tree net routed round the rows), to a mean of 5.51 ns, and
its first global route overflowed 370 times; run rd25 was stopped there.
On revision A the stage after it came out worse than run main29's
(run main30: -3.05 ns after the global-route stage against -2.13, a hold
miss of -1.085 ns left on an input into `u_data_array.write_set`, 17
overflows), with a different balance and hold step downstream; run
main30 was not routed. Run main31, the flow as it now stands from
synthesis on seven threads, moved 244 tie cells to their loads and ended
its tree stage at -1.244 ns (run main29: -1.36 ns), but its balance
started from a latest register at 5.285 ns and padded the tree to a mean
of 5.062 ns with 273 registers still beyond 0.5 ns of it; it was stopped
there. The tree's late branches across the SRAM rows, not the padding,
are the next change.

Revision B's first global route after the tree, on the flow of commit
d0a5d2e and its own floorplan, overflows 49 times (run rd18), against 48
with the earlier tree (run rd15) and 147 and 11 in the channels (run
rd10); with the balance of commit a1d7dd2 it overflows 66 times and 46
registers stay beyond 0.5 ns of the mean (run rd19). With the balance of
commit f51c47c, 2 registers stay beyond and the route overflows 67 times
(run rd22), and the stage's setup repair ends at -4.83 ns after a move
that took its worst path from -2.28 to -5.47 ns. Run rd22 is revision
B's first detailed route: 62,607 violations after its first round and
42,050 after its second (run main24: 43,905 and 26,583); it was stopped
there to free the cores, and revision B has not been routed to the end
or signed off.

### Targets

| target | limit | measured | state |
|---|---|---|---|
| `clk` setup at placement, slow corner, func, 5% OCV, 0.2 ns uncertainty | WNS no worse than -0.375 ns | -0.01 ns, TNS 0 (run main9); +0.01 ns, TNS 0 (runs main7, main8); -0.07 ns (run main3), -0.11 ns (run t1) | met (`runs/rtl_paths.rst`, `runs/timing_driven.rst`) |
| global route of the designed floorplan | no overflow in the channels | no overflow anywhere at the first global route after the tree, none left after 23 of its 60 rounds (run main9, stacks on every fourth strap in the channels) and after 30 (runs main7 and main8, no stacks in the channels); before: 39 with 2 in the tag channel and 4 at its west mouth (run main6), 18 with 1 in the tag channel (run y0), 1,628 with 317 in the channels (run main2) | met (`runs/timing_driven.rst`, `runs/main7_congestion.png`) |
| setup, routed | no negative slack | recorded run main29 (flow of commit fcddaae from synthesis, both repair rounds): func -0.886 ns slow (282 endpoints, `u_tag_array.capture_w01[5]` into `u_bg_check.wb_data[0]`), +1.013 typical, +1.882 fast; shift met. Run main29a (first round only): -0.797 ns slow. Run main21 (flow of commit d0a5d2e with its repair round): func -1.33 ns slow (421 endpoints, `m_req_addr[23]` into `u_tcm.enable_q[2]`, with ten single-load buffers in a row on it), +0.50 typical, +1.56 fast; shift met. Run main20d: -3.17 ns slow (a net detoured round the die's north edge). Run main11d: -2.53 ns slow. Run main8: -5.90 ns slow, -1.06 typical | open |
| hold, routed | no negative slack | run main29: met at every corner in both modes (least +0.012 ns, shift, fast). Run main29a: -0.048 ns fast on one scan link. Run main21: -0.022 ns fast in both modes on 2 input paths (`s_req_wdata[49]` into `u_lockstep.shadow_fields[49]`), +0.034 slow, +0.008 typical. Run main20d: -0.205 ns slow on one scan link. Run main11d: met at every corner | met (run main29) |
| recovery and removal | no negative slack | met at every corner in both modes (run main8) | met |
| slew, capacitance and fanout pins | none over at any corner | run main29: 1 slew pin at every corner, a tied SRAM input (`u_tag_array.u_tag_w01.u_macro/A_BIST_BM[48]`, 2.394 ns slow) whose tie cell placement left 264 um from it, and 1 capacitance pin at the slow corner (`fanout26044/X`, 314.1 fF against 300); none in runs main21 and main25 | open |
| DRC, LVS, antennas | clean | run main29: the kit's DRC deck, the routing check and LVS clean; 1 antenna net (net22571 on Metal4, 735.7). Run main29a: 2 Metal2 spacing markers of the DRC deck, routing check 7 violations, 2 LVS shorts, 1 antenna net. Run main21: the kit's DRC deck finds no marker; routing check 7 violations (3 Metal4 shorts of VSS with net19027, 4 Metal5 shorts), 68 router markers on 34 nets left by the repair round; 4 LVS shorts; 8 antenna nets after 306 diodes. Run main25 (not recorded; run main22's route through the repair round in the fill step): routing check 3 shorts, 2 LVS shorts, no antenna net. Run main20d (before its repair round): 12 markers, 6 LVS shorts, 236 antenna nets. Run main11d: 19 DRC markers, 158 router markers, 23 LVS shorts, 258 antenna nets | DRC, routing and LVS met, antenna open (1 net, run main29) |
| static IR drop | 3% per rail | 0.51% on VDD and 0.69% on VSS (run main29); 0.51% on VDD and 0.54% on VSS, fed at the TopMetal1 points where the chip's TopMetal2 is taken to cross (run main21); 0.54% and 0.68% in run main11d; 3.27% and 3.23% in run main8, whose channels had no stacks | met |
| load-hit throughput | at least 1.06 GB/s | 1.0667 GB/s back to back, 0.8002 GB/s mixed, the same at 6 and 12 entries (`make sweep`) | met |
| cells | about 30,000 at first synthesis | 27,212 logic cells at `STORE_ENTRIES = 12` (run syn12); 25,720 frozen (runs main2, main3) | `STORE_ENTRIES = 12`, nearest 30,000 |
| outline | about 1.6:1, 47% utilization at RTL freeze; die at most 2,220,000 um2 (goal `die_area_um2`) | 1850.88 x 1160.46 um core (1.595:1), die 1871.04 x 1183.14 um, 2,213,700 um2, from the frozen 562,263 um2, 47.0% (runs main3, main8) | met |
| revision B | same netlist at 54% | 1716.96 um core, 54.0%; own floorplan with west band 384 um, column gap 8 um, east band 132 um, tag rows 48 um east, channel 2 at 94.84 um and 40%; placed at +0.01 ns (run rd15); the first global route after the tree overflows 49 times with the tree of commit d0a5d2e (run rd18), 48 with the earlier tree (run rd15), 147 with 11 in the channels (run rd10), against 1,336 with revision A's floorplan cut at the east (run rc1); own configuration `signoff/lsu_revb.toml` | open: 67 overflows at the first global route after the balance (run rd22), 42,050 router violations after the second round of its first detailed route (stopped), not routed to the end or signed off (`runs/revb.rst`); from synthesis on the flow of commit fcddaae, 74 overflows and -4.44 ns in the global route's setup repair when stopped (run rd24, `runs/main25.rst`); with commit bfc8720, 370 overflows after a balance to a register mean of 5.51 ns (run rd25, `runs/main30.rst`) |
| pin sides, SRAM rows and orientations, keep-outs, routing layers, scan flops and chains | as the floorplan plan | held by `scripts/check_floorplan.tcl` on the routed database (runs main8, main11d) | met |
| scan shift and reset | every chain shifts, no control output unknown after reset | all eight chains of the routed netlist (`make scan-sim`, runs main8, main11d), 17 controls known over 400 cycles (`make reset-sim`) | met |
| clock skew and slew | port skew at most 0.5 ns (clk), 0.6 ns (pclk); clock-pin slew at most 150 ps | run main29: clk 0.599 ns slow (`u_data_array.row_q[4]`, padded by the repair round's useful skew), 0.428 typical, 0.334 fast; pclk 0.065 ns; clock-pin slew 76 ps. Run main29a: clk 0.625 ns slow. Run main25 (not recorded): clk 0.411 ns, the clocks check passing. Run main22 (tree balanced on the global route, not recorded since its floorplan check fails): clk 0.404 ns, within the limit at every corner. Run main21: clk 0.820 ns slow (44 of 4,900 over), 0.552 typical (28 over), met at fast; pclk, clock-pin slew (82 ps) and fanout met. Run main20d: 1.137 / 0.783 / 0.579 ns. Run main11d: 0.641 ns slow. Run main8: 0.928 ns slow | open: 0.599 ns slow on the recorded run main29 (met on run main22) |
| SRAM clock lead | at least 1.18 ns at the slow corner (Clock plan) | 1.594 ns slow, 1.072 typical, 0.778 fast on the routed layout of run main29 (clock group report); 1.552 ns slow, 1.024 typical, 0.739 fast on run main21 (clock group report with the extracted wires read back); 1.291 ns slow in run main20d | met |
| constraints | the specification's port budgets, crossings bounded | sdc, constrained, exceptions and crossings pass on run main22's database with the constraints of commit 87fd3b5 (`scan_en` held at 0 in func); lock, sdc, constrained, exceptions and crossings passed on run main8 | met |
| testbench | every run passes | 12 of 12 runs, also on the final netlist (gatesim) | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 | met |
| coverage | 90% of lines and of branches | 99.38% of lines, 98.79% of branches | met |

The Murphi models pass (`make model`, run outside CI), and each of their 41
broken variants fails its check.

## Using the repository

The project needs the installed tools of this machine: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the
sign-off command, which judges everything the project builds. Debian's
`rumur` runs the Murphi models. Only SIGNOFF PASS from `signoff` is a
sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command of CI: `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`, the flow through placement with its checks, `signoff run --early` on the placed database, each flow check on its bad input, and the scan and reset simulations |
| `make bench` | the testbench runs through `signoff` |
| `make mutants`, `make coverage` | the sign-off tool's mutant and coverage checks |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `make sweep` | the workload at 6 and 12 held-store entries, comparing load throughput |
| `make flow-place`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-final` | the flow to each stage, in `build/flow/main` (`FLOW_RUN` names another folder) |
| `make flow-eco` | the repair round on the detailed route again (in the fill step, on the route loaded afresh, with the parasitics of an extraction in a session of its own), then the fill, from the saved detailed route |
| `make clock-groups`, `make clock-cases` | insertion delay, spread and SRAM lead of the clock groups at every corner in both modes, and the same on two bad inputs |
| `make signoff` | rebuilds `build/flow/main` from synthesis to GDS, then runs `signoff run signoff/lsu.toml` in full, the clock group report and its bad inputs, the floorplan check on the final database, both simulations, and the views with their check and its bad input; fails if any fails |
| `make signoff-revb` | the same for revision B at the 1716.96 um core, in `build/flow/revb`, with `signoff/lsu_revb.toml`, whose frozen comparison starts from the final database of `make signoff`, and the strip check |
| `make strip-cases` | the strip check on its bad inputs: cells, wires, pins, blockages, fill and a supply stripe in the strip, a moved west pin, and revision A's GDS taken for revision B |
| `make views` | hand-off views of a final database in `build/views/RUN` (`VIEWS_RUN` or `FLOW_RUN`, and `CORE_WIDTH` for revision B): GDS, abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of both modes |
| `make check-views`, `make views-cases` | the views against their database (LEF pins and size, each model's port timing against the block's own), and the same check on a spoiled copy |
| `make pin-table` | the pin tables of the integration notes, from a database of each revision |
| `make scan-sim` | shifts a pattern through the eight scan chains of the placed netlist (`SCAN_NETLIST` names another), after a copy with one chain opened has failed |
| `make reset-sim` | four-state simulation of the RTL in which no control output may be unknown after both resets, after a copy with one reset removed has failed |

`build/` holds every generated file and may be a link to a cache folder.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lsu` |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `murphi/` | Murphi models of the held-store protocol and the pipeline |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | ORFS configuration, floorplan, pin, grid, scan and repair hooks, pin order files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, pending items |
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), design review |
| `runs/` | run table, run records, pictures |

## Known gaps

- The `cases` run of the bench drives the Murphi models' counterexamples 1 to
  9, 11, 12 and 15 to 19. Counterexamples 10, 13 and 14 rest on the bench's
  other runs (R4, R5, R2), and 20 on assertions in the RTL.
- An error injected into a TCM word between the passes of two partial stores
  is overwritten cleanly by the older store's drain, so later loads get that
  store's value without an error, where the models' rule 13 expects an error
  until a whole-word store.
- `make reset-sim` runs Icarus on a copy of the RTL without its concurrent
  assertions, which Icarus 13 does not parse.
- The testbench's SRAM models check the enable, write, read and mask pins
  for changes away from a clock edge, not the address and data pins. The
  `reset` run asserts `rst_n` around TCM drains only (24 rounds, 18 of
  them with the drain loaded in the pin registers); the data and tag
  arrays' pins are checked by its resets in mid traffic and by the other
  runs. Each round accepts the old or the new doubleword, and the run
  requires both outcomes over its rounds. `make reset-sim` uses the kit's
  SRAM models, without the pin check.
- The SRAM pin registers load zero under `rst_n` through their data
  inputs, which the reset's assertion reaches at any time in the cycle. If
  it arrives inside a pin register's own setup window, that register may
  take the old or the new value, or settle late in the cycle. The row and
  word registers, whose inputs change later through the reset registers,
  then still hold the loaded drain, so the SRAM repeats that write or does
  nothing at the next edge. This rests on the reset reaching the pin
  registers' inputs before it reaches the row and word registers' inputs
  through the reset registers, which no constraint holds. It is a reading
  of the design and has not been timed.
- The scan chains add about 108 mm of wire (run s1). Run g2 routed with
  them, and only 17 of the nets that cross the SRAM rows do so for a scan
  input alone.
- Revision B has its own configuration (`signoff/lsu_revb.toml`,
  `make signoff-revb`) and its own floorplan (`doc/plan.rst`, Floorplan,
  Revision B): the column gap, which the tag rows cover, is closed to
  8 um, the west band gives up 36 um, the east band keeps 132 um, the tag
  rows move 48 um east, and channel 2 takes height from channels 1 and 3
  and is held to 40%. Its first global route after the tree overflows 49
  times (run rd18; 180 in run rd9), and it has not been routed or signed
  off. All 117 `pclk` registers lie in its east band.
- The repair round after the detailed route can only size setup on the
  extracted route (buffering fails there, `RSZ-0075`): -1.35 to -1.34 ns
  in run main21, -2.56 to -1.07 ns in run main20. Its reroute of the
  changed nets and each antenna step restart the router from its first
  round over the whole block (11,888 and 9,747 violations after it in run
  main21), about 17 minutes each at fourteen threads, and each such route
  ends at about ten router markers, so the round does not route the
  marker nets again. On run main22's final route loaded in a new session,
  a detailed route after one net's wire was destroyed began at 57
  violations and took 3 minutes (run dt1, `runs/main24.rst`), and the
  repair round there, with parasitics extracted in another session, went
  from 2,618 violations to none in thirteen rounds, leaving 8 nets over
  the antenna ratio (run eft1); extracted in the round's own session, the
  wires stop the router with `DRT-1010` (runs main23 and eft1). The round
  now runs that way, in the fill step (`flow/pre_fillcell.tcl`).
- The repair round's antenna steps take most of its time: in run main29
  the route after the first antenna step's 374 diodes began at 14,999
  violations, each of the round's routes ran all sixteen of its rounds at
  4 to 5 minutes each on eight threads, and the first round took 2 h 40
  min, leaving 20 nets in router markers and 1 over the antenna ratio.
- The round's antenna diodes reroute whole nets, tree nets among them,
  after the round's timing repair: in run main25 one tree net across the
  SRAM rows grew from 0.344 to 0.414 pF and set both its setup and its
  hold misses. The second round on a new extraction sees that route, but
  its own antenna step can reroute again what it does not time after.
- The useful skew of the round pads a register's clock pin with cells
  whose delays run over their nominal values: with a window of 0.35 ns
  above the register mean a padded register came out 0.47 ns above it at
  the slow corner (run main22's final route), so the window is 0.3 ns and
  the specification's 0.5 ns keeps about 0.08 ns. It pads only registers
  that miss setup on the extracted route, so the route stages before it
  still time them early. Its window is taken above the mean of all `clk` registers,
  while the clocks check bounds the port registers by their own mean: in
  run main29a the port register `u_data_array.row_q[4]`, padded with three
  `sg13g2_buf_4`, came out 0.625 ns above the port registers' mean of
  4.041 ns at the slow corner, and the clocks check failed on it (3 of
  2,178 port registers over). Since commit 18f0f75 the rule bounds port
  registers by the lower of the two means and takes a group's last cell
  out again while a register lies more than 0.02 ns past its bound (21
  of 193 cells on run main29's route, an own test, `runs/main30.rst`); no
  routed run has that yet, and a register that the tree alone puts past
  the bound stays there.
- The clock tree is built on the builder's estimate and routed with
  detours round the SRAM rows: run main21's register leaves spread over
  1.16 ns at the slow corner on the routed layout (clk port skew 0.820 ns).
  The balance on the global route (commit a1d7dd2) brings the routed port
  registers within 0.5 ns of their mean (run main22), at a mean insertion
  delay 0.69 ns higher. It pads only: registers later than its target
  stay late. With the target at most 0.45 ns below the latest register
  and groups of early registers padded at their clock pins, 2 of revision
  B's registers stay more than 0.5 ns from the mean after its three
  passes (run rd22; 46 in run rd19). The builder's branches cross the SRAM rows and come
  back: in revision B's run rd25 one branch runs from y 771 um north
  across the tag rows to y 1031 um and back to leaf buffers at y 756 um,
  its registers arrive 2 ns after the mean on the balance's global route,
  and the balance then pads the whole tree up to them (mean 5.51 ns). The
  same branch (`clkbuf_5_26_0_clk_regs`) carries 0.49 ns of crossing in
  revision A's run main29a.
- The repair round on the route legalizes the cells it sizes without a
  bound on their displacement. In run main22 it moved 4 capture flops
  beyond 50 um of their SRAM pins (up to 62.7 um), and the floorplan check
  fails on that run; the capture flops are now held against its sizing
  (commit 1c098b3), other sized cells are not bounded.
- The setup repair on the global route is given `-max_iterations 600`,
  which does not bound it: in run main21 its count reached 2,531 in
  1,529 s while the worst slack stayed at -4.64 ns from its 800th
  iteration on. `-max_passes` does not bound the count either (1,357 with
  `-max_passes 200` in the repair round of run main20).
- The worst setup path of run main21 carries ten single-load
  `sg13g2_buf_8` in a row (1 ns), left by the repairs before the route.
  Runs of three or more single-load rebuffer cells are now removed after
  the global-route stage's repairs (21 buffers in 4 runs in run main24);
  on the routed database the global router cannot merge their nets
  (`GRT-0703`, run main23), and shorter runs and other single-load
  buffers stay. The tree stage's repair strings them too: in run rd24 it
  left 38 `sg13g2_buf_1` in a row within 40 um on a path into
  `u_pipe.rsp_check[1]` (4.4 ns). Since commit bfc8720 they are removed
  after each repair of the tree stage, which then repairs again (at most
  three times; 146, 79 and 11 buffers in run rd25), and before the
  global-route stage's repair.
- The repair round's reroute leaves router markers where the detailed
  route left them: 43 of the detailed route's 52 markers in run main21 lay
  on Metal2 in one dense cluster of `sg13g2_a22oi_1` cells of the west
  band (264 to 276 um, 404 to 420 um), and the round ended with 68 markers
  on 34 nets, of which the routing check of the sign-off reads 7. In run
  main29 the second round's reroute of the first round's marker nets
  left a clean routing check and LVS, and the DRC deck's two Metal2
  markers after the first round (run main29a) were gone.
- The first global route meets its target by long detours as well as
  through the channels. In run main7, 169 nets are routed more than twice
  their pins' half perimeter plus 200 um, 200 mm of wire beyond it in all
  (240 nets and 339 mm in run y1); most of them join two channels, or a
  channel and the space east of the tags, mainly from the data ways'
  capture registers. No layer crosses an SRAM
  row north to south, so such a net goes round through a band, and the
  placer's congestion estimate does not know that
  (`runs/timing_driven.rst`).
- Global placement ends at an overflow of about 0.19 instead of its
  target: after its last timing-driven pass keeps its buffers the placer
  diverges and goes back to the last good iteration, and legalizing then
  moves cells up to 144 um. Not keeping those buffers let it converge but
  placed at -1.67 ns (run z1), and at -12.54 ns before the repair on the
  legal placement with the estimates of `flow/layer_rc.tcl` (run main15).
  Placement therefore keeps the platform's wire values, which read long
  nets about 1.6 times too light; the tree and global-route stages read the
  calibrated ones (`runs/main17.rst`).
- Tie cells were placed by the global placer alone: in run main29's
  placement 75 tied inputs lay more than 50 um from their tie cell, and
  in run main29a one tied SRAM input missed the slew limit at every corner
  (2.393 ns slow, its tie cell 264 um away). Since commit f02d643 each tie
  cell moves to its loads after global placement (none beyond 50 um on
  run main29's global placement after legalization, an own read); no
  routed run has that change yet.
- A tied SRAM input whose tie cell is within 50 um gets no antenna diode
  (2,276 of them); the sign-off antenna check judges these nets like any
  other.
- Run main9 was resumed from run main8's tapcell database, so it shares
  main8's synthesis and floorplan but not its placement.
- The strip check has not run on a final database of revision B, since
  there is none. On the global-route database of run rc7 every item passed
  but the wires, which an unrouted database cannot show. Its GDS part has
  run only on revision A's GDS taken for revision B, which fails, and on a
  copy cut at revision B's edge, which passes.
- The frozen comparison of revision B fails on logic while its scan chains
  are stitched again from its own placement (4,567 changes against run
  rc7's global-route database, of which the first listed are `scan_out`
  drivers and a flop's scan input, the rest not inspected).
- The view check judges each model's load table at its first point (1 fF)
  only. OpenSTA, as the project runs it, takes the larger of a port's load
  and its net's parasitic capacitance rather than their sum, so the block's
  own timing cannot judge the models at larger loads, where the two part
  by about 5 ps per fF (run main8).
- Two mutants survive. Survivor 2 inverts a bit of the saturation value of
  RECOVERED_COUNT alone. The bench saturates BG_READ_COUNT, but saturating
  RECOVERED_COUNT takes 65,535 recovered errors, each armed by its own
  INJECT write, about 17 to 20 s of simulation against the bench's 40 s,
  so it is not run. Survivor 12 inverts the clock of one pseudo-LRU clock
  gate. Its flops then take the same update half a cycle early, and every
  read in that half cycle goes through the bypass, which applies the same
  update again, so no sequence at the ports shows it (back-to-back hit and
  miss in sets 24 to 31 was tried).
- The reference model stops predicting victims in a set once the
  background checker is enabled, or once a tag injection lands in a repair
  or invalidation write, since it does not follow those writes.
- The reference model applies a partial store when the store responds. A
  load accepted while that store is held reads the old word with its
  correctable error, so the model predicts too few correctable events for
  that case. The two held-lane error sequences therefore judge the data, the
  response check bits and the absence of uncorrectable events, not the
  counters.
