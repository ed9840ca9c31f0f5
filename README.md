# Celandine LSU

The Celandine LSU is the data-side load-store unit of an automotive safety
MCU whose two RV32 cores run in delayed lockstep. It executes the main core's
loads and stores against an 8 KB four-way write-through data cache and a 4 KB
data TCM, both with SEC-DED on every 32-bit word, holds every store until the
shadow core's copy two cycles later has compared equal, fills and writes
through over an AXI4 master, checks the memories in idle cycles, and reports
errors to the safety manager and over APB. It is implemented flat, as one
level `lsu`, in IHP SG13G2 at 133.33 MHz, with 14 SRAMs.

![Routed layout of run main20d, the detailed route of run main20 before its repair round: SRAM rows in the field, the west band with the request side, pins on the west, east and north edges](runs/main20d_layout.png)

## Status

Not signed off. The RTL is frozen at commit 951441a (`doc/plan.rst`, RTL
freeze), and the figures below come from that RTL. `make signoff` runs from
synthesis to GDS and the full sign-off. The recorded sign-off
(`runs/signoff.csv`) is run main20d (`runs/main17.rst`), recorded with
`signoff run signoff/lsu.toml -D run=main20d --record` on commit 96695f1:
SIGNOFF OPEN, 23 checks passed, and routing, antenna, lvs, slack, clocks
and electrical open, each in `signoff/pending` with its figure. Run
main20d is the detailed route of the flow of commit e5d9c91 without its
repair round, so it is not the output of `make signoff`. Before it, run
main11d (flow of commit 931b934, `runs/main11.rst`) was recorded: SIGNOFF
OPEN with drc open as well. Before it, run main8
(flow of commit fb25b5a, `runs/main8.rst`) was recorded: SIGNOFF FAIL
with ir failed (3.27% against 3%).

Run main11 (`runs/main11.rst`) routed the flow of commit 931b934 to the
end once; its repair round on the route stopped on congested guides, so
run main11d, its route before that round, is what was signed off. Its
worst setup paths were weak drivers on long routed nets, which the global
route's estimate had read 1.4 ns too short, and its router markers lay in
two places of the west band packed by the clock tree's buffers and hold
cells.

Since commit b99c526 the flow builds the tree from `sg13g2_buf_4` leaves
and `sg13g2_buf_8` levels (44,364 um2 of tree cells against 70,909 um2),
estimates wires from the tree stage on with the capacitance that the
extraction of the route gives (1.58 times the platform's values, the
median over 150 long nets), and repairs slew and capacitance to half of
the kit's limits (`runs/main17.rst`). On that flow the first global route
after the tree has no overflow (run main17), and the setup repair on the
global route reads -3.68 ns where the old estimate had read -0.42 ns for
a route that extracted at -1.82 ns: the repairs before the route now see
the misses, but do not yet remove them (-2.09 ns after the bounded repair
of run main20). Tried and not kept: the calibrated values at placement
(runs main13 to main15), a site of padding per cell (run main14), a
repeater every 800 um (runs main18 and main19, 1,684 overflows).

Run main20 takes that flow through the detailed route and the repair
round on the route. Its detailed route converged to 12 router markers
after sixteen rounds in 60 min at fourteen threads (run main11: 158 after
157 min at eight): the packed places of the west band are gone. The
repair round on its extracted route sized setup from -2.56 to -1.07 ns
(buffering fails on the route, `RSZ-0075`), put 37 hold cells in, and
its reroute of 1,123 nets ended at 14 markers; its antenna step then put
389 diodes on 236 nets. The worst remaining paths are long nets that the
global route's last incremental pass sent round congestion in the tag
channel, such as a `sg13g2_buf_2` in the tag channel whose 700 um net to
the east band went by the die's north edge (1.01 pF). Run main20d, that
route before the repair round, taken through fill and GDS and read by
`signoff run signoff/lsu.toml`, has 12 router markers, 6 LVS shorts,
4 slew and 2 capacitance pins over (run main11d: 158, 23, 119 and 62),
setup -3.17 ns at the slow corner and met at typical and fast, and a
clk port skew of 1.137 ns at the slow corner: the lighter tree spreads
the register leaves over 1.62 ns on the routed layout, which is now the
clock class's open item (`runs/main17.rst`). Its verdict, on commit
a6d89eb with the pending rows of run main11d: SIGNOFF FAIL, 22 checks
passed; drc failed only because its pending row had nothing left to
cover (the kit's deck finds no marker; the row is removed), record on the
figures that moved from run main11d's; routing, antenna, lvs, slack,
clocks and electrical open. The pending rows now carry run main20d's
figures, and `runs/signoff.csv` is recorded from run main20d. Run main20
itself ran to its final report: after its repair round and antenna step
the route has 41 router markers (31 signal nets) and 21 nets over the
antenna ratio, and the flow's own final report reads setup -1.18 ns (TNS
-160 ns); it has not been signed off.

Revision B's first global route after the tree, on the same flow and its
own floorplan, overflows 48 times, 2 of them in channel 2 (run rd15),
against 147 and 11 (run rd10); it has not been routed.

| target | limit | measured | state |
|---|---|---|---|
| `clk` setup at placement, slow corner, func, 5% OCV, 0.2 ns uncertainty | WNS no worse than -0.375 ns | -0.01 ns, TNS 0 (run main9); +0.01 ns, TNS 0 (runs main7, main8); -0.07 ns (run main3), -0.11 ns (run t1) | met (`runs/rtl_paths.rst`, `runs/timing_driven.rst`) |
| global route of the designed floorplan | no overflow in the channels | no overflow anywhere at the first global route after the tree, none left after 23 of its 60 rounds (run main9, stacks on every fourth strap in the channels) and after 30 (runs main7 and main8, no stacks in the channels); before: 39 with 2 in the tag channel and 4 at its west mouth (run main6), 18 with 1 in the tag channel (run y0), 1,628 with 317 in the channels (run main2) | met (`runs/timing_driven.rst`, `runs/main7_congestion.png`) |
| setup, routed | no negative slack | run main20d (commit e5d9c91's detailed route before its repair round): func -3.17 ns slow (1,376 endpoints, a long net detoured round the tag channel), met at typical and fast, outputs met; the repair round on run main20's extracted route sized to -1.07 ns (flow's extraction, not signed off). Run main11d: func -2.53 ns slow (1,115 endpoints, `u_bg_check.read_row[6]` into `u_data_array.enable_q[6]`, weak drivers on long routed nets), -0.14 typical (4 endpoints); outputs -1.19 ns slow (7 of 315, `m_rsp_rdata[11]`); shift met (run main11d, committed flow's route without its repair round). Before: -5.90 ns slow, -1.06 typical (run main8) | open |
| hold, routed | no negative slack | run main20d: -0.205 ns slow, -0.146 typical, -0.142 fast on one scan link into `u_tag_array.plru_read_q[0]` (the repair round puts 37 hold cells in). Run main11d: met in both modes at the slow, typical and fast corners (run main11d); -0.008 ns fast on `m_req_valid` in run main8 | met on run main11d |
| recovery and removal | no negative slack | met at every corner in both modes (run main8) | met |
| DRC, LVS, antennas | clean | run main20d: the kit's DRC deck finds no marker, 12 router markers (3 Metal2 shorts, one of them VSS, 9 Metal5 shorts), 6 LVS shorts, 236 antenna nets; run main11d: 19 spacing markers of the kit's deck (M2.b, M3.b), 158 router markers (136 on Metal2, in two packed places of the west band), 23 LVS shorts, 258 antenna nets (run main11d); the repair round on the route left 251 markers (run main11). Run main8: 15 markers, 6 LVS shorts, 265 antenna nets | open |
| static IR drop | 3% per rail | 0.54% on VDD and 0.68% on VSS, fed at the TopMetal1 points where the chip's TopMetal2 is taken to cross (run main11d, supply stacks on every fourth strap in the channels); 3.27% and 3.23% in run main8, whose channels had no stacks | met |
| load-hit throughput | at least 1.06 GB/s | 1.0667 GB/s back to back, 0.8002 GB/s mixed, the same at 6 and 12 entries (`make sweep`) | met |
| cells | about 30,000 at first synthesis | 27,212 logic cells at `STORE_ENTRIES = 12` (run syn12); 25,720 frozen (runs main2, main3) | `STORE_ENTRIES = 12`, nearest 30,000 |
| outline | about 1.6:1, 47% utilization at RTL freeze; die at most 2,220,000 um2 (goal `die_area_um2`) | 1850.88 x 1160.46 um core (1.595:1), die 1871.04 x 1183.14 um, 2,213,700 um2, from the frozen 562,263 um2, 47.0% (runs main3, main8) | met |
| revision B | same netlist at 54% | 1716.96 um core, 54.0%; own floorplan with west band 384 um, column gap 8 um, east band 132 um, tag rows 48 um east, channel 2 at 94.84 um and 40%; placed at +0.02 ns (run rd9); with the committed tree the first global route after it overflows 147 times, 11 in the channels (run rd10), against 1,336 and 97 with revision A's floorplan cut at the east (run rc1); setup -1.45 ns after the repair on the global route; the detailed route stood at 88,805 violations after two rounds and was stopped (run rd10); own configuration `signoff/lsu_revb.toml` | open: 11 overflows in the channels, not routed or signed off (`runs/revb.rst`) |
| pin sides, SRAM rows and orientations, keep-outs, routing layers, scan flops and chains | as the floorplan plan | held by `scripts/check_floorplan.tcl` on the routed database (runs main8, main11d) | met |
| scan shift and reset | every chain shifts, no control output unknown after reset | all eight chains of the routed netlist (`make scan-sim`, runs main8, main11d), 17 controls known over 400 cycles (`make reset-sim`) | met |
| clock skew and slew | port skew at most 0.5 ns (clk), 0.6 ns (pclk); clock-pin slew at most 150 ps | run main20d, lighter tree: clk 1.137 ns slow (418 of 4,900 over), 0.783 typical, 0.579 fast. Run main11d: clk 0.641 ns slow (17 of 4,900 port registers over, mean 2.77 ns), met at typical and fast; pclk, clock-pin slew and fanout met (run main11d). Run main8: 0.928 ns slow (125 over), 0.740 typical, 0.616 fast | open on clk port skew at the slow corner |
| SRAM clock lead | 1.15 ns at the slow corner, at least 1.14 ns (Clock plan, re-derived for the lighter tree; 1.1 and 1.07 ns before) | 1.291 ns slow, 0.857 typical, 0.617 fast (run main20d); 1.17 ns slow, 0.78 typical, 0.58 fast on the routed layout (run main11d, clock group report with the extracted wires read back); 1.17 ns slow in run main8 | met |
| constraints | the specification's port budgets, crossings bounded | lock, sdc, constrained, exceptions and crossings pass (run main8) | met |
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
| `make flow-eco` | the repairs after the detailed route again, from the route saved ahead of them, then the fill |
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
- The scan chains add about 108 mm of wire (run s1). Run g2 routed with
  them, and only 17 of the nets that cross the SRAM rows do so for a scan
  input alone.
- Revision B has its own configuration (`signoff/lsu_revb.toml`,
  `make signoff-revb`) and its own floorplan (`doc/plan.rst`, Floorplan,
  Revision B): the column gap, which the tag rows cover, is closed to
  8 um, the west band gives up 36 um, the east band keeps 132 um, the tag
  rows move 48 um east, and channel 2 takes height from channels 1 and 3
  and is held to 40%. Its first global route after the tree overflows 180
  times, 7 of them in the channels and 162 over the rows (run rd9), and it
  has not been routed or signed off. All 117 `pclk` registers lie in its
  east band.
- The repairs after the detailed route run inside the flow since run
  main11, whose repair round found setup at -1.82 ns on the extracted
  route, could only size (buffering fails there, `RSZ-0075`), and routed
  1,119 nets again, which left more router markers than before it (251
  against 158). Its antenna step then stopped on congested guides; that
  step now routes globally in the global route's own layers first, and has
  been run on run main11d's route alone (258 nets over the ratio to 6),
  not inside a complete flow (`runs/main11.rst`).
- The lighter tree (since commit b99c526) spreads the register leaves over
  1.62 ns at the slow corner on the routed layout of run main20d, against
  about 0.5 ns in its estimate: its `sg13g2_buf_8` levels drive wires of
  up to 0.35 pF, and the buffer after such a wire takes 0.3 to 0.4 ns.
  clk port skew is 1.137 ns there (0.641 ns in run main11d).
- The global-route stage ends with an incremental route after its setup
  repair that no repair follows. In run main20 it left overflow in the tag
  channel and sent a 700 um net from the tag channel to the east band by
  the die's north edge (1.01 pF), the worst setup path of run main20d
  (-3.17 ns), which the repair round on the route can size but not buffer.
- The setup repair on the global route is given `-max_iterations 600`,
  which did not bound it: in run main20 its iteration count reached 1,848
  in 634 s, and it ended at -2.09 ns after reading -1.76 ns at its 560th.
- About 80 clock nets still span more than 300 um with the new tree
  settings, mostly gated trees whose flops the placer spread over the west
  band. No own trunk from the pin to the channels and bands is built.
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
