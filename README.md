# Celandine LSU

The Celandine LSU is the data-side load-store unit of an automotive safety
MCU whose two RV32 cores run in delayed lockstep. It executes the main core's
loads and stores against an 8 KB four-way write-through data cache and a 4 KB
data TCM, both with SEC-DED on every 32-bit word, holds every store until the
shadow core's copy two cycles later has compared equal, fills and writes
through over an AXI4 master, checks the memories in idle cycles, and reports
errors to the safety manager and over APB. It is implemented flat, as one
level `lsu`, in IHP SG13G2 at 133.33 MHz, with 14 SRAMs.

![Placement density of run main2 at the global route: the west band full, the channels about half, pins on the west, east and north edges](runs/main2_placement.png)

## Status

Not signed off. The RTL is frozen at commit 951441a (`doc/plan.rst`, RTL
freeze). `make signoff` runs from synthesis to GDS and the full sign-off.
Run main2 is `make signoff` on the flow of commit a268edb (`runs/main2.rst`): 22 checks
pass, and routing, antenna, drc, lvs, slack, clocks and electrical are open,
each in `signoff/pending` with its figure (SIGNOFF OPEN once the run was
recorded in `runs/signoff.csv`). Placed timing
misses its target and the route still overflows over the SRAM rows, so the
routed layout is not clean. Figures name the run that made them.

| target | limit | measured | state |
|---|---|---|---|
| `clk` setup at placement, slow corner, func, 5% OCV, 0.2 ns uncertainty | WNS no worse than -0.375 ns | -2.08 ns, TNS -626 ns (run main2); -1.89 ns, TNS -695 ns on the same settings (run k7) | open: tag compare into the response, captures into the checker, request inputs into the SRAM pin registers (`runs/rtl_paths.rst`) |
| global route of the designed floorplan | no overflow in the channels | after the clock tree 1,628 overflows, 317 in the channels and 1,287 over the SRAM rows (run main2), from 7,286 (run main) | open (`runs/channels.rst`) |
| setup, routed | no negative slack | func -8.28 ns slow, -1.94 typical, +0.04 fast; shift met (run main2) | open: no repair after the global route |
| hold, routed | no negative slack | +0.016 ns slow, -0.023 typical, -0.149 fast in both modes, on scan links (run main2) | open |
| recovery and removal | no negative slack | +2.00 ns recovery, removal met in both modes (run main2) | met |
| DRC, LVS, antennas | clean | 493 DRC markers, 81 LVS shorts, 177 antenna nets (run main2) | open: route over the SRAM rows, antenna round left out |
| static IR drop | 3% per rail | 0.73% (8.8 mV) on VDD at the workload's 90.5 mW (run main2) | met |
| load-hit throughput | at least 1.06 GB/s | 1.0667 GB/s back to back, 0.8002 GB/s mixed, the same at 6 and 12 entries (`make sweep`) | met |
| cells | about 30,000 at first synthesis | 27,212 logic cells at `STORE_ENTRIES = 12` (run syn12); 25,720 frozen (run main2) | `STORE_ENTRIES = 12`, nearest 30,000 |
| outline | about 1.6:1, 47% utilization at RTL freeze | 1850.88 x 1160.46 um core (1.595:1), die 1871.04 x 1183.14 um, from the frozen 562,263 um2, 47.0% (run main2) | met |
| revision B | same netlist at 54% | 1716.96 um core, 54.0%, east band 64.0 um, placed and checked (run revb3) | floorplan and placement only |
| pin sides, SRAM rows and orientations, keep-outs, routing layers, scan flops and chains | as the floorplan plan | held by `scripts/check_floorplan.tcl` on the routed database (run main2) | met |
| scan shift and reset | every chain shifts, no control output unknown after reset | all eight chains of the routed netlist (`make scan-sim`), 17 controls known over 400 cycles (`make reset-sim`, run main2) | met |
| clock skew and slew | port skew at most 0.5 ns (clk), 0.6 ns (pclk); clock-pin slew at most 150 ps | clk 0.553 ns, pclk within 0.05 ns, slew 112 ps (run main2) | open on clk port skew |
| SRAM clock lead | 1.1 ns at the slow corner (Clock plan) | 1.04 ns routed (run main2) | open on the routed layout |
| constraints | the specification's port budgets, crossings bounded | lock, sdc, constrained, exceptions and crossings pass (run main2) | met |
| testbench | every run passes | 12 of 12 runs, also on the final netlist (gatesim) | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20 | met |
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
| `make signoff` | rebuilds `build/flow/main` from synthesis to GDS, then runs `signoff run signoff/lsu.toml` in full, the clock group report, the floorplan check on the final database and both simulations; fails if any fails |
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
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), design review |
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
- Revision B has been placed and checked at its width (run revb3), but
  not routed, and its own sign-off configuration does not exist yet.
- The floorplan check's layer item was rewritten to read routed wires and
  passes on runs b1, main and main2, but no bad input has been run against
  the new form.
- The SRAM clock lead is set from placement parasitics and came out at
  1.04 ns on the routed layouts of runs main and main2, under the 1.1 ns of
  the Clock plan.
- Repair after the global route is left out (`SKIP_INCREMENTAL_REPAIR`),
  so long routed nets such as the injection masks of the APB side keep
  their placement buffering. They give the worst setup path of run main2
  and 662 slew misses.
- Hold repair runs at the clock tree on placement parasitics. Scan links
  from capture registers into other groups miss hold by up to 0.149 ns on
  the routed layout of run main2.
- The router's antenna round is left out, since its reroute undid the
  router's convergence (run k5), so 177 nets break the antenna rule.
- The SRAM row in this stack blocks every vertical layer. With the
  channels held to half density the route after the tree overflows 1,628
  times (run main2), mostly where nets leave a full channel for Metal5 over
  an SRAM row. The channels carry about 250 to 320 east-west nets at any
  cut against about 290 usable tracks. A script that moved cells joining
  two channels into the bands made it worse (run k2).
- Mutant 1 (a bit of the saturation constant of the recovered-error
  counter) survives: saturation takes 65,535 recovered errors, about
  2.6 million cycles, beyond the bench's time. Mutant 10 (the clock pin of
  one pseudo-LRU clock gate inverted) survives too. The flops then take the
  same update half a cycle early, which should change no output, but the
  mutant check's proof did not settle it.
- The reference model applies a partial store when the store responds. A
  load accepted while that store is held reads the old word with its
  correctable error, so the model predicts too few correctable events for
  that case. The two held-lane error sequences therefore judge the data, the
  response check bits and the absence of uncorrectable events, not the
  counters.
- The pseudo-LRU order is not specified at the ports, so the bench does not
  check it.
