# Quay-NMS

Quay-NMS is the rotated 3-D box decode and non-maximum suppression block of the lidar perception chip. It takes the detection head's bird's-eye-view maps on a 128-bit AXI4-Stream, one cell per cycle at 1.1 GHz, picks the 3x3 local maxima of three class heatmaps, keeps the best 512 candidates of a frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a second stream in the fusion cluster's 800 MHz clock, with one trailer per frame. It is implemented flat in ASAP7 with 23 fakeram macros, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

![Routed base layout, run signoff-7 (ECO run eco-7; the release run release-1 rebuilt the same layout)](runs/signoff-7.png)

The design is one level: there is no hierarchy of hardened blocks, so there is no flat-versus-hierarchical timing to compare. It comes in two outlines with the same frozen netlist: `quay_nms-base`, and `quay_nms-strip`, whose notch is 10.8 um wider to the west (doc/integration.rst, "Two outlines").

## Status

Version 1.0, tag `v1.0`. Its figures come from the release run release-1: `make signoff` on a clean checkout of commit 4ef3488 with an empty build folder, 5 h 28 min (`runs/release-1.rst`). Commits after 4ef3488 up to `v1.0` change only records and documents, so `make signoff` on `v1.0` runs the same flow.

- **quay_nms-base is signed off**: run signoff-8 of release-1 (signoff 1.6d, recorded with `--record` in `runs/signoff.csv`) gave SIGNOFF PASS, 28 checks passed, with every figure equal to signoff-7 of the same flow. Setup and hold are met in both modes at every corner (setup +3.8 ps at SS, hold +5.8 ps at FF), and no pin is over the slew or capacitance limit. The own checks pass (`make check-layout clock-tree-report check-feed-points density-report scan-shift`), as do the four-state reset check and the bad-input check; only the plan's 60% region density stays open (`signoff/pending`). The base views were built in the same run.
- **quay_nms-strip is not signed off**: run signoff-strip-2 of release-1 gave SIGNOFF FAIL (26 passed; failed: electrical; open: frozen, routing). Its ECO stage met setup (+2.5 ps) and hold (+7.3 ps at FF) and clock slew (45.6 ps), but the full reroute after its repair left 40 pins over the slew limit (worst 360.1 ps at FF) and 19 router markers: two M3 shorts of one net with the notch's obstruction under its south wall, and 17 M4 markers at the list macros' east pin edge, both where its placement is densest. Three routing attempts are recorded (strip-5, strip-6, release-1). Its views were built from this layout for floorplanning, not as a hand-off; its 284 kept pins equal the base's.

| Target (specification) | base | strip | Source |
|---|---|---|---|
| clk_core 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: +3.8 ps at SS, extracted | met: +2.5 ps | signoff-8, signoff-strip-2 (release-1) |
| hold at SS and FF, 10 ps uncertainty | met: +5.8 ps at FF, +29.4 ps at SS | met: +7.3 ps at FF, +5.1 ps at SS | signoff-8, signoff-strip-2 |
| shift mode, setup and hold | met: setup +413.6 ps at SS, hold +5.8 ps at FF | met: setup +401.3 ps at SS, hold +7.3 ps at FF | signoff-8, signoff-strip-2 |
| clock skew and port registers within 5% of the mean arrival | passes (port registers within 31.6 ps against 45.5 ps at SS) | passes (port registers within 42.1 ps) | signoff-8, signoff-strip-2 |
| clock pin slew at most 60 ps at typical | passes (55.5 ps worst) | passes (45.6 ps worst) | signoff-8, signoff-strip-2 |
| slew, capacitance | passes (worst 291.5 ps at SS against 320 ps) | 40 pins at FF up to 360.1 ps, 25 at SS; **open** | signoff-8, signoff-strip-2 |
| routing, LVS, DRC | 0 router markers, LVS and DRC pass | 19 router markers (**open**); LVS and DRC pass | signoff-8, signoff-strip-2 |
| utilisation 50% at base, 54% after the strip | 50.4% (scan-inserted netlist over the free L) | 54.1% | `scripts/check_floorplan.tcl`, `scripts/check_layout.tcl` |
| region density at most 60% (plan, DR-6) | placed 57.3/64.3/57.4%, routed 68.9/72.9/67.0%; **open** | 65.8/78.8/75.9% routed; **open** | `make density-report` (release-1) |
| static IR drop 3% per rail, fed at the top's M8 crossings | 2.32% at 144.7 mW | 2.35% at 144.2 mW | signoff-8, signoff-strip-2 |
| strip free of cells, wires and vias; kept pins unchanged | not applicable | 2 wires and 2 vias of one net in the keep-out (**open**, the M3 shorts); 284 kept pins equal the base's | `scripts/check_layout.tcl`, `make check-pin-order` (release-1) |
| workload decided within 35,000 cycles, no input stall | 24,459 cycles, 0 stall cycles | same netlist | bench (signoff-8) |
| about 48,000 cells | 56,185 after synthesis with `CLIP_UNITS = 1` | same netlist | synthesis (pass 5) |
| bench, coverage, mutants, rtl, equiv, gatesim | all pass; coverage 99.84% of lines, 99.89% of branches; three mutants survive, argued in doc/verification.rst | all pass | signoff-8, signoff-strip-2 |

## RTL freeze

The RTL is frozen from commit 129bafa. One change was made since, with its reason from run signoff-1: the sorter's bitmap lookups run in parallel (commit 2ab10e7, doc/specification.rst, "RTL freeze"). The frozen figures: `CLIP_UNITS = 1`, 56,185 cells after synthesis, an outline of W = H = 202.5 um with the northeast quarter notched out, a die area of 30,754.7 um2 for the L (41,006.25 um2 for the bounding square), 14,981.1 um2 of macros, and 7,945.9 um2 of scan-inserted standard cells (50.4% of the free L).

## Open items and weaknesses

Open items stand in `signoff/pending`. Known weaknesses:

- The strip is not signed off: 19 router markers where its placement is densest and 40 slew misses after its ECO stage (`runs/release-1.rst`). The ECO repairs slew before its full reroute, so nets that the reroute lengthens are not repaired again.
- The ECO stage routes every signal net again, which costs a full detailed route (about an hour on 12 threads in eco-7) and changes the wiring of paths that the repair did not touch; the form that keeps untouched wires stopped with DRT-1231, cause not found (`runs/eco-5.rst`).
- The ECO's extraction rewrites every wire and drops the router's patches (`runs/eco-3.rst`); the stage therefore writes its database before extracting, and nothing else may write a database after `extract_parasitics`.
- Region densities are above the plan's 60% in both outlines, most in the elbow. The base routes clean and signs off at them; the strip does not route clean.
- Sign-off's `[frozen]` pin-order item misreads the L-shaped outline (a `tool:` row, tried again with signoff 1.6d); `make check-pin-order` stands in.
- The macro clock buffers are meant to clock each macro up to 40 ps before the registers; on the signoff-7 layout they arrive 26.0 ps after the registers' mean at SS (from -2.7 to +50.5 ps, `make clock-tree-report`), on strip-7's +12.3 ps.
- Three mutants survive. doc/verification.rst argues from the RTL that none can reach the ports; the formal attempts on one of them were undecided.
- The rtl check rests 237 to 359 compare points on random cycles, and the moved registers are listed under `[[retimed]]` (`runs/rtl-1.rst`).
- The clipping unit's intersection is within about 0.4% of the larger box's area of the true area, not of the smaller one's (doc/specification.rst, "Intersection area").
- A reset of one clock domain alone cannot be applied, because `rst_n` feeds both domains.
- The scan flush test has no delays; shift timing is left to sign-off's `shift` mode. Capture with `scan_en` low is not tested.
- The SRAM timing views are typical-only, so paths through the macros are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the simulation models of the four macro types |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the table generator and the case generator, with unit tests |
| `tests/` | generated test scenes (`tests/cases/`), unit tests of the RTL units, the four-state reset check, the scan flush test (`tests/scan/`), bad inputs for the own checks (`tests/checks/`) |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface |
| `flow/` | synthesis, die sizing, floorplan, pins, macros, power grid, scan swap and stitching, clock tree hooks, the ECO stage, and the make rules |
| `scripts/` | own checks (floorplan and scan chains, layout, notch and strip, clock tree, supply feed points, density, placed timing by unit), the hand-off views (`scripts/views/`) and the layout picture |
| `signoff/` | the sign-off configurations of both outlines, their feed points, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off judge), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and Python 3. The ASAP7 platform files are used where ORFS installs them.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): model tests, unit tests, four-state reset check, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff --early`, the floorplan, scan chain and layout checks, the feed points, and a scan flush on the placed database |
| `make function` | `signoff run signoff/quay_nms.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | every level from a clean checkout (`scripts/signoff.sh`): the base to GDS with its ECO, the strip from the base's tree to GDS with its ECO, the own checks, `signoff run --record` and the views of each, the four-state reset check, the bad inputs and the pin-order comparison. The two outlines run side by side with one detailed router at a time; a log a stage goes to `build/signoff_logs/` (about six hours) |
| `make final` | the base from synthesis to `6_final.odb` and `6_final.gds` (112 minutes in pass 5 on eight threads) |
| `make eco` | timing repair on the routed database, then the final report and GDS again |
| `make strip-final` | the strip outline from the base's database after the tree to GDS |
| `signoff run signoff/quay_nms.toml`, `signoff run signoff/quay_nms-strip.toml` | the whole sign-off of each outline, both modes |
| `make views VARIANT=base` (or `strip`) | GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pin table in `build/views/` |
| `make check-layout`, `make clock-tree-report`, `make density-report`, `make scan-shift`, `make check-pin-order` | own checks on the final databases |
| `make check-bad-inputs` | shows that each own check fails on a bad copy of its input |
| `make place-report` | synthesis, floorplan, placement and repair, placed timing by unit, the floorplan check and the layout picture |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of this repository is `make test`.
