# Celandine LSU

The Celandine LSU is the data-side load-store unit of an automotive safety
MCU whose two RV32 cores run in delayed lockstep. It executes the main core's
loads and stores against an 8 KB four-way write-through data cache and a 4 KB
data TCM, both with SEC-DED on every 32-bit word, holds every store until the
shadow core's copy two cycles later has compared equal, fills and writes
through over an AXI4 master, checks the memories in idle cycles, and reports
errors to the safety manager and over APB. It is implemented flat, as one
level `lsu`, in IHP SG13G2 at 133.33 MHz, with 14 SRAMs.

![Routed layout of run main: Metal5 over the whole SRAM field, the west band and the channels wired on the lower layers, pins on the west, east and north edges](runs/main_layout.png)

## Status

Not signed off. The RTL, testbench, models and constraints are complete and
`make signoff` runs from synthesis to GDS and the full sign-off, but placed
timing misses its target and the route overflows over the SRAM rows, so the
routed layout is far from clean. The RTL is not frozen. Figures name the run
that made them. Run main is `make signoff` on commit 36cf51e (RTL of commit
08a6e26, SIGNOFF FAIL, `runs/main.rst`); run p9 placed the same RTL on the
CI path. Commit c774097 only rewrote two RTL statements for Icarus. Every
failing check stands in `signoff/pending` with its figure.

| target | limit | measured | state |
|---|---|---|---|
| `clk` setup at placement, slow corner, func, 5% OCV, 0.2 ns uncertainty | WNS no worse than -0.375 ns | -1.79 ns, TNS -2,450 ns (run p9) | open: captures into the response and the request inputs into the SRAM pin registers (`runs/rtl_paths.rst`) |
| global route of the designed floorplan | no overflow in the channels | trial route of a placement 2,199 overflows, 162 in the channels (run g1); after the clock tree 7,286, mostly vertical over the SRAM rows (run main) | open (`runs/g1.rst`, `runs/main.rst`) |
| setup, routed, func | no negative slack | -9.60 ns slow, -2.47 typical, +0.11 fast (run main) | open |
| hold, routed | no negative slack | -0.28 ns slow, -0.36 typical and fast, worst on `scan_in[7]` into the pclk reset synchronizer, 28 endpoints at the fast corner (run main) | open: the flow no longer begins a chain there, places that synchronizer among the pclk registers and puts a delay cell after each `scan_in`; scan inputs met at the clock tree and global route of run be1 (`runs/be1.rst`), not yet routed |
| DRC, LVS, antennas | clean | 1,413 DRC markers, 124 LVS shorts, 9 antenna nets (run main) | open: overflowing route |
| static IR drop | 3% per rail | 0.55% (6.6 mV) at the workload's 90.2 mW (run main) | met on run main |
| load-hit throughput | at least 1.06 GB/s | 1.0667 GB/s back to back, 0.8002 GB/s mixed, the same at 6 and 12 entries (`make sweep`) | met |
| cells | about 30,000 at first synthesis | 27,212 logic cells at `STORE_ENTRIES = 12` (run syn12); 25,952 now (run p8) | `STORE_ENTRIES = 12`, nearest 30,000 |
| outline | about 1.6:1, 47% utilization at RTL freeze | 1851.36 x 1160.46 um core (1.595:1) from the measured 562,591 um2, 47.0% (run p9) | trial outline; RTL not frozen |
| pin sides, SRAM rows and orientations, routing layers, scan flops and chains | as the floorplan plan | held by `scripts/check_floorplan.tcl` (run be1; on run main the chain item now fails, since chain 7 begins on a synchronizer's first stage) | met on run be1 |
| scan shift and reset | every chain shifts, no control output unknown after reset | 128 bits through each of the eight chains of the routed netlist of run main (`make scan-sim`), 17 controls known over 400 cycles (`make reset-sim`, commit c774097) | met |
| SRAM clock lead | 1.1 ns at the slow corner (Clock plan) | 1.22 ns after the tree, 1.04 ns routed (run main) | open on the routed layout |
| constraints | the specification's port budgets, crossings bounded | `signoff --early`: lock, sdc, constrained, exceptions pass (run p9) | met before routing |
| testbench | every run passes | 12 of 12 runs | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20 (`make mutants`) | met |
| coverage | 90% of lines and of branches | 99.37% of lines, 98.79% of branches (`make coverage`) | met |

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
- The floorplan check's layer item was rewritten to read routed wires and
  passes on runs b1 and main, but no bad input has been run against the new form.
- The SRAM clock lead is set from placement parasitics and came out at
  1.04 ns on the routed layout of run main, under the 1.1 ns of the Clock
  plan.
- The changes of run be1 (chain starts, the pclk reset synchronizer's
  place, the reset trees, the clock leaves and the fill clock's fanout) were
  measured at the clock tree with placement parasitics only. No routed run
  has them yet, so sign-off's slack, clocks and electrical checks stand at
  run main's figures. Its global route still shows hold misses on chain
  links from the TCM capture registers into the TCM pin registers, which
  run main's routed layout missed by 0.01 to 0.02 ns.
- The SRAM row in this stack blocks every vertical layer, and the nets whose
  cells sit in two channels overflow over it. No run has removed that
  overflow (runs f2, g1, g2, main).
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
