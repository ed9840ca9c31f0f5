# Celandine LSU

The Celandine LSU is the data-side load-store unit of an automotive safety
MCU whose two RV32 cores run in delayed lockstep. It executes the main core's
loads and stores against an 8 KB four-way write-through data cache and a 4 KB
data TCM, both with SEC-DED on every 32-bit word, holds every store until the
shadow core's copy two cycles later has compared equal, fills and writes
through over an AXI4 master, checks the memories in idle cycles, and reports
errors to the safety manager and over APB. It is implemented flat, as one
level `lsu`, in IHP SG13G2 at 133.33 MHz, with 14 SRAMs.

![Placement density of run q7 (current RTL): the 14 SRAM rows in dark red, the west band with the core and AXI pins on the left, APB and fault pins on the east edge, clock, reset and scan pins on the north edge over the west band](runs/q7_layout.png)

## Status

Not signed off. The RTL, testbench, models, constraints and the flow through
placement are complete; placed timing and global route do not meet their
targets yet, and no run has gone past global route. The figures below come
from commit d38b3e6 (RTL of that commit, run q6 for the layout, the
`workload` run of the bench for throughput). Run q7 placed the RTL of commit 36de26e, which
groups the SRAM-side logic by channel: -6.58 ns WNS, -4,411 ns TNS and 11,202
trial-route overflows, about 1,000 of them in the channels.

| target | limit | measured | state |
|---|---|---|---|
| `clk` setup at placement, slow corner, func, 5% OCV, 0.2 ns uncertainty | WNS no worse than -0.375 ns | -4.89 ns, TNS -4,408 ns (run q6) | open: D stage, held-store match and background write-back paths need RTL changes (`runs/rtl_paths.rst`) |
| global route of the designed floorplan | no overflow in the channels | 10,457 overflows in a trial route, 1,700 of them in the channels (run q6) | open |
| hold at the fast corner | no negative slack | -0.755 ns before the clock tree (run q6) | not judged: no tree built yet |
| load-hit throughput | at least 1.06 GB/s | 1.0667 GB/s (`FIGURE load_gbps`) | met |
| cells at first synthesis | about 30,000 | 27,212 logic cells at `STORE_ENTRIES = 12` (run syn12); 25,348 after the timing restructure (run n12) | `STORE_ENTRIES = 12`, nearest 30,000 |
| outline | about 1.6:1, 47% utilization at RTL freeze | 1830.72 x 1152.90 um core (1.588:1) from the measured 544,835 um2 | trial outline; RTL not frozen |
| pin sides, SRAM rows and orientations, routing layers, scan flops and chains | as the floorplan plan | all held by `scripts/check_floorplan.tcl` | met at placement |
| scan shift and reset | every chain shifts, no control output unknown after reset | 128 bits through each of the eight chains of run s1's placed netlist (`make scan-sim`), 17 controls known over 400 cycles (`make reset-sim`) | met at placement |
| constraints | the specification's port budgets, crossings bounded | `signoff --early`: lock, sdc, constrained, exceptions pass | met before routing |
| testbench | every run passes | 12 of 12 runs pass, including the model-checking counterexamples | met |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30 and 18 of 20 (`make mutants`) | met |
| coverage | 90% of lines and of branches | 99.36% of lines, 98.78% of branches (`make coverage`) | met |
| static IR drop | 3% per rail | not run | open |
| DRC, LVS, antennas | clean | not run | open |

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
| `make flow-place`, `make flow-grt` | the flow to placement or global route, in `build/flow/main` |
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
  assertions and with `held_check` of `lsu_pipe` flattened to 14 bits,
  because Icarus 13 parses neither. The copy fails when either edit no
  longer applies.
- The scan chains add about 108 mm of wire (run s1), and no route has been
  run with them yet.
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
