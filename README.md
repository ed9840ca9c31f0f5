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

Not signed off. The RTL is frozen at commit 44d8d72 (`doc/plan.rst`, RTL
freeze). Since the previous freeze (commit c1b64a6) every flop whose
output reaches the TCM's pin, row or word registers within a cycle clears
at the `clk` edge instead of asynchronously, so a `rst_n` assertion just
before the edge that loads a TCM drain either lets the whole drain in or
none of it, and never writes another word (`make tcm-resets` checks the
structure, and the bench's `reset` run the behavior). The netlist shrank
by 841 um2 and the outline stays. `make signoff` runs the flow from
synthesis to GDS, then the full sign-off and the project's own checks.

`make signoff` has not reached a sign-off of the current flow. On a
clean checkout of commit 9ac391e it failed on items that the pending
rows did not cover: hold in func at every corner (-0.178 ns slow, -0.104
typical, -0.096 fast, into `u_pipe.rsp_check[4]`), three more slack
items that its verdict lines did not name, clk port skew (0.551 ns slow
at `u_data_array.read_q[0]`) and record (cell area, hold, power). These
items stand in `signoff/pending` with that run's figures; the three
unnamed slack items are not covered.

The fill step bounds each useful-skew pad by the hold slack at its
register's data input, and ends with a last round on the extracted
route: pads taken back where a port register lies more than 0.1 ns
beyond its bound or a data input misses hold, hold cells at load pins,
and a reroute of the nets that changed and of those in router markers.
The global-route stage repairs setup in one round, and the fill step runs
one full round before the last (commit b7cafd5). Run main37, `make
signoff` of commit b7cafd5 from a clean checkout (`runs/main37.rst`),
reached the fill step's last round 5 h 50 min after its start (run
main36, with two rounds in each place, had needed about 5 h to reach the
fill step), and stopped there with `GRT-0703`, since taking a routed pad
back joined two nets under an open incremental global route. `make
signoff` on commit b7cafd5 therefore ends in the fill step without a
sign-off. The last round now takes pads back before that route opens;
on run main37's saved route, in a session of its own, it passed that
point and went on, but no `make signoff` of it has run. On that route,
before the last round, the extraction read -3.14 ns of setup (-1.92 ns
on the detailed route, before the full round) and -0.48 ns of hold, and
12 port registers lay more than 0.1 ns beyond their bound with 32
registers past their bound or under the hold margin and no pad left to
take back: the hold and port-skew items are not met on that layout.
After the last round that session's extraction read -3.16 ns of setup and
-0.47 ns of hold on the flow's two-corner estimate, the hold at SRAM data
inputs, where the hold step at load pins puts no cell; that database was
not finished or signed off.

No layout of the frozen RTL has been signed off, and no ECO or metal
change was made for it: both revisions are new runs from synthesis, taken
up at the global-route stage from the trees of runs main34 and rd28
(`runs/main34.rst`, `runs/main35.rst`). The stage skips the flow's own
repair and repairs setup and then hold after its last route, each
legalization holding the cells that did not change (commits f203324 and
7e82e24); runs main35 and main36 repaired setup in two rounds there, the
flow now in one. Run main35 (revision A) ended the stage at -2.613
ns, where run main34 with the flow's repairs had ended at -9.510 ns, and
its detailed route ended its nine rounds at 283 violations.

Run main35, that route through the fill step's two repair rounds to
GDS, was signed off on commit 5504c70: SIGNOFF FAIL, 21 checks passed.
Hold (least +0.040 ns), recovery and removal, the kit's DRC deck,
antennas, IR drop and port skew (clk 0.388 ns) are met, and gatesim
passes on the freeze's synthesized and final netlists (24 of 24). It
fails routing (78 markers, 59 of them Metal4 shorts against a supply net,
and 2 clock pad nets that the first round added, left open on Metal1),
LVS (1 short of VDD with VSS at `_26663_`, 2 opens), parasitics (the 2
open nets), slack (setup -1.910 ns slow and -0.109 ns typical in func),
clocks (2 clock pins at 197.54 ps typical, behind the rounds' useful-skew
cells), electrical (1 slew and 4 capacitance pins at the slow corner) and
record. The same route without the repair rounds (run main35a) read
-1.524 ns of setup, -0.184 ns of hold, 280 routing markers, 6 DRC
markers, 7 LVS shorts and 191 antenna nets; after the first round alone
(run main35b) -1.714 ns, hold met, 84 markers and 1 antenna net.

Revision B has no final database of the freeze. Run rd29 stopped in the
global-route stage at the legalization after its hold repair (DPL-0036,
844 delay cells with the other cells held), after the stage's setup
rounds had reached -4.638 ns. Run rd31 (commit 7e82e24: a failed held
legalization runs again with the held cells near the new ones freed)
ended the stage at -7.437 ns of setup and -0.625 ns of hold, since that
second legalization moved cells up to 180 um; its detailed route stood
at 50,943 violations after three rounds (run main35: 23,103) and had not
ended when recorded (`runs/main35.rst`). Revision B's frozen comparison
against revision A's final database has not run.

The pending rows in `signoff/pending` are keyed by the items that miss on
run main35, one row each with its figure, and by the items above from
`make signoff` of commit 9ac391e, so that any other miss shows in the
verdict. Run main35 took up run main34's tree and routed on eight
threads, so its rows stand for that layout, not for what `make signoff`
builds. The layouts of the previous freeze (runs main32a and
main33a, `runs/main32.rst`, `runs/main33.rst`) stay on record.

The recorded sign-off in `runs/signoff.csv` is still run main29
(`runs/main30.rst`), a layout of the earlier freeze built step by step
with the flow of commit fcddaae and recorded on commit 14fcf81, so the
record check fails on the freeze's layouts (setup, hold, cell area and
wire length outside 2% of it). It does not stand for the frozen RTL. It
is renewed (`--record`) only from a sign-off of `make signoff`'s own
run, which has not been made; the three record items that `make signoff`
of commit 9ac391e failed stand in `signoff/pending` until then.

Each run has its record in `runs/` (`runs/runs.csv` lists them with their
stage and figures).

### Targets

The layout figures are those of run main35 (revision A of the frozen RTL,
through the flow's two repair rounds to GDS, not signed off), unless
another run is named.

| target | limit | measured | state |
|---|---|---|---|
| `clk` setup at placement, slow corner, func, 5% OCV, 0.2 ns uncertainty | WNS no worse than -0.375 ns | -0.23 ns, TNS -0.38 ns on the placement estimate (run main34, frozen RTL of commit 44d8d72, flow of commit 0c58159); -1.130 ns on a global route of it | met on the estimate |
| global route of the designed floorplan | no overflow in the channels | 77 at the first global route after the tree (run main35; none in run main29 on an earlier freeze) | open on the frozen RTL |
| setup, routed | no negative slack | func -1.910 ns slow (405 endpoints, `u_tag_array.capture_w23[5]` into `u_bg_check.wb_data[3]`), -0.109 typical (1 endpoint, `m_req_addr[14]` into `u_data_array.row_q[22]`); shift met | open |
| hold, routed | no negative slack | met at every corner in both modes (least +0.040 ns, run main35); -0.178 ns slow, -0.104 typical, -0.096 fast in func on `make signoff` of commit 9ac391e | open: commit 521828e not yet signed off |
| recovery and removal | no negative slack | met at every corner in both modes (least +2.211 ns recovery and +0.091 ns removal) | met |
| slew, capacitance and fanout pins | none over at any corner | 1 slew pin at the slow corner (`u_data_array.row_q[22]/D`, 2.796 ns against 2.507) and 4 capacitance pins (`place18810/X`, 645.5 fF against 600; `rebuffer28717/X`, 342.1 fF against 300), 1 at typical | open |
| DRC, LVS, antennas | clean | the kit's DRC deck clean and no antenna net; 78 routing markers and 2 open nets; LVS 1 short (VDD with VSS at `_26663_`) and 2 opens | DRC and antennas met; routing and LVS open |
| static IR drop | 3% per rail | 0.75% on VDD and 0.62% on VSS | met |
| load-hit throughput | at least 1.06 GB/s | 1.0667 GB/s back to back, 0.8002 GB/s mixed, the same at 6 and 12 entries (`make sweep`) | met |
| cells | about 30,000 at first synthesis | 27,212 logic cells at `STORE_ENTRIES = 12` (run syn12) | `STORE_ENTRIES = 12`, nearest 30,000 |
| outline | about 1.6:1, 47% utilization at RTL freeze; die at most 2,220,000 um2 (goal `die_area_um2`) | 1850.88 x 1160.46 um core (1.595:1), die 1871.04 x 1183.14 um, 2,213,700 um2, drawn for 562,295 um2 (run main32); the frozen netlist's 561,454 um2 (run main34) fills 46.97% | met |
| revision B | same netlist at 54% | 1716.96 um core, 54.0%, own floorplan (`doc/plan.rst`, Floorplan, Revision B); placed at -0.28 ns on the estimate (run rd28); 496 overflows at the first global route after the tree, global-route stage ended at -7.437 ns and -0.625 ns of hold, detailed route at 50,943 violations after three rounds (run rd31, frozen RTL of commit 44d8d72) | open: not routed to a final database or signed off (`runs/revb.rst`, `runs/main35.rst`) |
| pin sides, SRAM rows and orientations, keep-outs, routing layers, scan flops and chains | as the floorplan plan | `scripts/check_floorplan.tcl` passes on the routed database of run main29 | met on the earlier freeze |
| scan shift and reset | every chain shifts, no control output unknown after reset | all eight chains of run main29's routed netlist (`make scan-sim`); 17 controls known over 400 cycles on the RTL of commit 44d8d72 (`make reset-sim`) | met |
| clock skew and slew | port skew at most 0.5 ns (clk), 0.6 ns (pclk); clock-pin slew at most 150 ps | clk port skew 0.388 ns slow (0.551 ns on `make signoff` of commit 9ac391e); clock-pin slew 197.54 ps typical at 2 pins behind the repair rounds' useful-skew cells (77 ps without the rounds, run main35a) | open |
| SRAM clock lead | at least 1.18 ns at the slow corner (Clock plan) | 1.594 ns slow, 1.072 typical, 0.778 fast on the routed layout (clock group report) | met on the earlier freeze |
| constraints | the specification's port budgets, crossings bounded | sdc, constrained, exceptions and crossings pass | met |
| testbench | every run passes | 12 of 12 runs on the frozen RTL of commit 44d8d72 with the testbench's own SRAM models and the TCM pin registers' inputs 0.3 ns late; gatesim 24 of 24 on the freeze's synthesized and final netlists | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 20 of 20 (commit 44d8d72) | met |
| coverage | 90% of lines and of branches | 99.39% of lines, 99.11% of branches (commit 44d8d72) | met |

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
| `make ci` | the test command of CI: `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`, the flow through placement with its checks, `signoff run --early` on the placed database, each flow check on its bad input, the scan and reset simulations, and the TCM reset check |
| `make bench` | the testbench runs through `signoff` |
| `make mutants`, `make coverage` | the sign-off tool's mutant and coverage checks |
| `make model` | the Murphi models (outside CI, about six minutes) |
| `make sweep` | the workload at 6 and 12 held-store entries, comparing load throughput |
| `make flow-place`, `make flow-cts`, `make flow-grt`, `make flow-route`, `make flow-final` | the flow to each stage, in `build/flow/main` (`FLOW_RUN` names another folder) |
| `make flow-eco` | the repair round and the last round on the detailed route again (in the fill step, on the route loaded afresh, with the parasitics of an extraction in a session of its own), then the fill, from the saved detailed route |
| `make clock-groups`, `make clock-cases` | insertion delay, spread and SRAM lead of the clock groups at every corner in both modes, and the same on two bad inputs |
| `make signoff` | rebuilds `build/flow/main` from synthesis to GDS, then runs `signoff run signoff/lsu.toml` in full, the clock group report and its bad inputs, the floorplan check on the final database, both simulations, and the views with their check and its bad input; fails if any fails |
| `make signoff-revb` | the same for revision B at the 1716.96 um core, in `build/flow/revb`, with `signoff/lsu_revb.toml`, whose frozen comparison starts from the final database of `make signoff`, and the strip check |
| `make strip-cases` | the strip check on its bad inputs: cells, wires, pins, blockages, fill and a supply stripe in the strip, a moved west pin, and revision A's GDS taken for revision B |
| `make views` | hand-off views of a final database in `build/views/RUN` (`VIEWS_RUN` or `FLOW_RUN`, and `CORE_WIDTH` for revision B): GDS, abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of both modes |
| `make check-views`, `make views-cases` | the views against their database (LEF pins and size, each model's port timing against the block's own), and the same check on a spoiled copy |
| `make pin-table` | the pin tables of the integration notes, from a database of each revision |
| `make scan-sim` | shifts a pattern through the eight scan chains of the placed netlist (`SCAN_NETLIST` names another), after a copy with one chain opened has failed |
| `make reset-sim` | four-state simulation of the RTL in which no control output may be unknown after both resets, after a copy with one reset removed has failed |
| `make tcm-resets` | lists the flops one register level behind the TCM's pin registers and fails on any with an asynchronous reset other than the reset synchronizer's output, after a copy whose store buffer head clears asynchronously has failed |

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
- The bench is built with the TCM pin registers' own inputs 0.3 ns late
  (`LSU_TCM_PIN_SKEW`), and the `reset` run's six rounds with `rst_n` 50
  to 400 ps before the edge that loads a TCM drain read the whole TCM back
  after the reset. Only a round whose lead is under the 0.3 ns skew can
  show a mixed write (four of six on the RTL of commit c1b64a6), and the
  netlist runs of `gatesim` have no skew, so there the round passes with
  or without the mend. `make tcm-resets` checks the structure instead: no
  flop one level behind the TCM's pin registers clears asynchronously,
  other than the reset synchronizer's output. Without `+keep_going` the
  bench stops at the reference model's first message, which names the
  address and both values but not the round.
- The scan chains add about 108 mm of wire (run s1). Run g2 routed with
  them, and only 17 of the nets that cross the SRAM rows do so for a scan
  input alone.
- Revision B has its own configuration (`signoff/lsu_revb.toml`,
  `make signoff-revb`) and its own floorplan (`doc/plan.rst`, Floorplan,
  Revision B): the column gap, which the tag rows cover, is closed to
  8 um, the west band gives up 36 um, the east band keeps 132 um, the tag
  rows move 48 um east, and channel 2 takes height from channels 1 and 3
  and is held to 40%. Its first global route after the tree overflows 716
  times on the frozen RTL (run rd28; 496 in run rd29, whose legalizations
  hold unchanged cells; 50 in run rd27 and 118 in run rd26
  on the previous freeze), and it has no final route or sign-off. All 117 `pclk` registers lie in its east band.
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
  hold misses. The last round on a new extraction sees that route, but
  it mends only hold and pads, and its own reroute and antenna step are
  not timed after.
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
  revision A's run main29a. A pass can also overshoot: in revision B's
  run rd26 the first pass, with a target of 4.155 ns, put registers up to
  5.483 ns and 1,723 beyond 0.5 ns of the mean, for a cause not yet read.
  The balance now ends at the first pass that leaves none beyond, which
  revision A's run main32 reached in one pass. On the frozen RTL runs
  main34 and rd28 left one register beyond after three passes (from 862
  and 254 beyond, at means of 4.418 and 5.128 ns); on the previous freeze
  runs main33 and rd27 left 78 and 38.
- The global-route stage's legalizations hold the cells that did not
  change, so that the repairs' gains stand (run main34, which legalized
  all 45,550 cells, ended the stage at -9.510 ns; run main35 at -2.613
  ns). Held cells leave new ones fewer places: run main35's first setup
  round moved a new cell 121.7 um (-2.051 to -2.630 ns), and at revision
  B's density run rd29 moved cells up to 322 um (-3.255 to -5.546 ns), and
  its legalization after the hold repair failed (DPL-0036). A failed held
  legalization now runs again with the held cells near the new ones freed;
  no bound keeps a new cell near where its repair put it, and sending far
  moved cells back (run rd30) left the clock balance with 4,664 registers
  beyond 0.5 ns of the mean, for a cause not read (`runs/main35.rst`).
  Run main35 left 90 hold endpoints under the stage's 0.05 ns margin, 38
  of them without the setup slack for a delay cell.
- The incremental global route stops with a usage of 65535 on one edge
  (`GRT-0228`, `GRT-0229`, `GRT-0232`) during or after a setup repair on
  the route at the end of placement, at some thread counts. The repair
  then removes no buffers, its incremental route keeps
  `-allow_congestion` (without it run rd28 stopped inside the slew and
  capacitance repair with `GRT-0232`), and a stop inside either repair is
  logged (`FLW-0906`, `FLW-0967`) and the stage goes on with the cells
  changed so far: run rd27's setup repair stopped so at -1.455 ns. In the
  global-route stage, the final repairs of run rd28 stopped on a net
  routed to one of its two pins (`RSZ-0074`, logged as `FLW-0903` and
  `FLW-0904`).
- The repair round's useful-skew cells can be left open: in run main35
  two nets between such cells (`clock_pad_net31584`, `clock_pad_net31658`)
  end on Metal1 short of the second cell's input, the router's markers do
  not name them, and routing, LVS and parasitics fail on them. Two clock
  pins behind those cells read 197.54 ps of slew at the typical corner
  (77 ps on the same route without the rounds, run main35a). A second
  full round, which the fill step no longer runs, took setup from -1.714
  ns (run main35b) to -1.910 ns at sign-off.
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
- The fill step's pad take-back has run on a routed layout only in a
  scratch session on run main37's saved route (`runs/main37.rst`), not
  inside a `make signoff`. It removes a pad while no incremental global
  route is open, then disconnects and connects again each pin of the
  joined net once the route is open, so that the route takes the net as
  changed; whether the detailed route then joins every pin of such a net
  has not been checked (in run main35 two nets between pad cells were
  left open). A late port register or a hold miss with no pad in front
  of it is only counted (`FLW-0958`), not mended: 12 and 23 of them on
  run main37's route, 32 registers in all. The last round's own reroute
  is not timed again.
- The fill step's full round left run main37's setup 1.2 ns worse than it
  found it (-1.92 ns on the detailed route's extraction, -3.14 ns on the
  round's), after 272 cells sized, 259 useful-skew cells on 208 registers
  and 201 hold cells; the cause has not been read.
- The clock balance of the global-route stage keeps its last pass, not
  its best: in runs main36 and main37 its second pass left 2 registers
  beyond 0.5 ns of the mean and its third 202.
- The repair round's reroute leaves router markers where the detailed
  route left them: 43 of the detailed route's 52 markers in run main21 lay
  on Metal2 in one dense cluster of `sg13g2_a22oi_1` cells of the west
  band (264 to 276 um, 404 to 420 um), and the round ended with 68 markers
  on 34 nets, of which the routing check of the sign-off reads 7. In run
  main29 a second round's reroute of the first round's marker nets
  left a clean routing check and LVS, and the DRC deck's two Metal2
  markers after the first round (run main29a) were gone; the last round
  now routes the round's marker nets again.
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
