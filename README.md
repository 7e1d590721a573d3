# Quay-NMS

Quay-NMS is the rotated 3-D box decode and non-maximum suppression block of the lidar perception chip. It takes the detection head's bird's-eye-view maps on a 128-bit AXI4-Stream, one cell per cycle at 1.1 GHz, picks the 3x3 local maxima of three class heatmaps, keeps the best 512 candidates of a frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a second stream in the fusion cluster's 800 MHz clock, with one trailer per frame. It is implemented flat in ASAP7 with 23 fakeram macros, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

![Routed base layout, run signoff-7 (ECO run eco-7; the release run release-1 rebuilt the same layout)](runs/signoff-7.png)

The design is one level: there is no hierarchy of hardened blocks, so there is no flat-versus-hierarchical timing to compare. It comes in two outlines with the same frozen netlist: `quay_nms-base`, and `quay_nms-strip`, whose notch is 10.8 um wider to the west (doc/integration.rst, "Two outlines").

## Status

Version 1.0, tag `v1.0`, is the release: `make signoff` on a clean checkout of commit 4ef3488 with an empty build folder (release run release-1, 5 h 28 min, `runs/release-1.rst`) signed off the base and left the strip open. Since then the flow has a routed ECO pass (`make eco-route`, commit 45b8310, revised after its review in f918834, which gives the same strip database byte for byte), which `make signoff` runs after each outline's ECO, and `make signoff-resume`, which continues a stopped `make signoff` of the same commit. The pass was run on release-1's build folder: on the base it found nothing to repair and kept the database byte for byte, and on the strip it cleared the slew misses and router markers (run strip-8, `runs/strip-8.rst`); the strip's sign-off was then run again there at commit 91ac534 (run signoff-strip-3, recorded). Release run release-2, a clean-checkout `make signoff` of commit 14a92fc (`runs/release-2.rst`), signed off the base again (run signoff-9, every figure equal to signoff-8) and built the strip through its ECO to a database byte for byte equal to release-1's. It was stopped before the strip's routed ECO pass, which, with the strip's own checks, sign-off and views, is still to run in the same build folder. The base figures below are from release-1 and release-2, the strip's from signoff-strip-3. No release after 1.0 is made until release-2 is complete.

- **quay_nms-base is signed off**: run signoff-8 of release-1 (signoff 1.6d, recorded with `--record` in `runs/signoff.csv`) gave SIGNOFF PASS, 28 checks passed, with every figure equal to signoff-7 of the same flow, and run signoff-9 of release-2 gave the same. Setup and hold are met in both modes at every corner (setup +3.8 ps at SS, hold +5.8 ps at FF), and no pin is over the slew or capacitance limit. The own checks pass (`make check-layout clock-tree-report check-feed-points density-report scan-shift`), as do the four-state reset check and the bad-input check; only the plan's 60% region density stays open (`signoff/pending`). The base views were built in the same run.
- **quay_nms-strip passes every sign-off check but one, which is the sign-off command's own**: run signoff-strip-3 (signoff 1.6d, recorded with `--record`) gave SIGNOFF OPEN, 28 checks passed, open: frozen. The open item is the `[frozen]` pin order, which sign-off misreads on the L-shaped outline (a `tool:` row in `signoff/pending`): the same check's `pins` item passes, and `make check-pin-order` finds the 284 kept pins equal to the base's. Until sign-off reads that item right, the strip is not formally signed off. Setup, hold, slew, capacitance, clock slew and port skew are met at every corner in both modes, the router left 0 markers, and LVS, DRC and IR drop pass. Its own checks pass, apart from the plan's 60% region density (`signoff/pending`), and its views were built from this layout.

| Target (specification) | base | strip | Source |
|---|---|---|---|
| clk_core 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: +3.8 ps at SS, extracted | met: +7.2 ps at SS | signoff-8 (release-1) and signoff-9 (release-2), signoff-strip-3 |
| hold at SS and FF, 10 ps uncertainty | met: +5.8 ps at FF, +29.4 ps at SS | met: +6.9 ps at FF, +4.6 ps at SS | signoff-8, signoff-strip-3 |
| shift mode, setup and hold | met: setup +413.6 ps at SS, hold +5.8 ps at FF | met: setup +400.1 ps at SS, hold +4.6 ps at SS | signoff-8, signoff-strip-3 |
| clock skew and port registers within 5% of the mean arrival | passes (port registers within 31.6 ps against 45.5 ps at SS) | passes (port registers within 40.9 ps at SS) | signoff-8, signoff-strip-3 |
| clock pin slew at most 60 ps at typical | passes (55.5 ps worst) | passes (45.8 ps worst) | signoff-8, signoff-strip-3 |
| slew, capacitance | passes (worst 291.5 ps at SS against 320 ps) | passes (worst 313.9 ps at FF, 307.7 ps at SS) | signoff-8, signoff-strip-3 |
| routing, LVS, DRC | 0 router markers, LVS and DRC pass | 0 router markers, LVS and DRC pass | signoff-8, signoff-strip-3 |
| utilisation 50% at base, 54% after the strip | 50.4% (scan-inserted netlist over the free L) | 54.1% | `scripts/check_floorplan.tcl`, `scripts/check_layout.tcl` |
| region density at most 60% (plan, DR-6) | placed 57.3/64.3/57.4%, routed 68.9/72.9/67.0%; **open** | 65.8/78.8/75.9% routed; **open** | `make density-report` (release-1; strip-8 for the strip) |
| static IR drop 3% per rail, fed at the top's M8 crossings | 2.32% at 144.7 mW | 2.35% at 144.2 mW | signoff-8, signoff-strip-3 |
| strip free of cells, wires and vias; kept pins unchanged | not applicable | passes: no cell, wire or via in the keep-out; 284 kept pins equal the base's; sign-off's pin-order item **open** (`tool:`) | `scripts/check_layout.tcl`, `make check-pin-order`, signoff-strip-3 |
| workload decided within 35,000 cycles, no input stall | 24,459 cycles, 0 stall cycles | 24,459 cycles, 0 stall cycles | bench (signoff-8, signoff-strip-3) |
| about 48,000 cells | 56,185 after synthesis with `CLIP_UNITS = 1` | same netlist | synthesis (pass 5) |
| bench, coverage, mutants, rtl, equiv, gatesim | all pass; coverage 99.84% of lines, 99.89% of branches; three mutants survive, argued in doc/verification.rst | all pass | signoff-8, signoff-strip-3 |

## RTL freeze

The RTL is frozen from commit 129bafa. One change was made since, with its reason from run signoff-1: the sorter's bitmap lookups run in parallel (commit 2ab10e7, doc/specification.rst, "RTL freeze"). The frozen figures: `CLIP_UNITS = 1`, 56,185 cells after synthesis, an outline of W = H = 202.5 um with the northeast quarter notched out, a die area of 30,754.7 um2 for the L (41,006.25 um2 for the bounding square), 14,981.1 um2 of macros, and 7,945.9 um2 of scan-inserted standard cells (50.4% of the free L).

## Open items and weaknesses

Open items stand in `signoff/pending`. Known weaknesses:

- The strip is not formally signed off while sign-off misreads its pin order (above). Its figures come from the routed ECO pass run on release-1's build folder. The clean-checkout run release-2 was stopped before that pass on the strip, so its completion is the next step for a release.
- The ECO stage (`make eco`) repairs on wire-load estimates and then routes every signal net again, which costs a full detailed route (about an hour on 12 threads in eco-7, 63 minutes at the base and 97 at the strip in release-2) and changes the wiring of paths that the repair did not touch. The routed ECO pass after it starts from every net's wires and routes the touched nets again, though the router's later passes still rip up nets near a marker (503 nets changed on the strip, 491 outside the pass's 14, `runs/strip-8.rst`). An earlier form of that (eco-5) stopped with DRT-1231, which strip-8 did not meet; if it comes, the stage fails and its log names the pin.
- The routed ECO pass closes a pinless slot between macros only where a router marker lies, and looks for slots along x only. It reads the newest router report by date, which a reused build folder can make the wrong one (`runs/strip-8.rst`, review R-5).
- The ECO's extraction rewrites every wire and drops the router's patches (`runs/eco-3.rst`); the stage therefore writes its database before extracting, and nothing else may write a database after `extract_parasitics`.
- Region densities are above the plan's 60% in both outlines, most in the elbow. Both route clean at them, the strip only after its routed ECO pass.
- Sign-off's `[frozen]` pin-order item misreads the L-shaped outline (a `tool:` row, tried again with signoff 1.6d); `make check-pin-order` stands in.
- The macro clock buffers are meant to clock each macro up to 40 ps before the registers; on the signoff-7 layout they arrive 26.0 ps after the registers' mean at SS (from -2.7 to +50.5 ps, `make clock-tree-report`), on strip-8's +12.3 ps (from -12.5 to +34.4 ps).
- Three mutants of the first draw and one of the second survive. doc/verification.rst argues from the RTL that none can reach the ports; the formal attempts on the lane mutant were undecided, and the mutants check's own bounded proof of the second draw's survivor stopped at 8 frames.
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
| `flow/` | synthesis, die sizing, floorplan, pins, macros, power grid, scan swap and stitching, clock tree hooks, the ECO stage and the routed ECO pass, and the make rules |
| `scripts/` | own checks (floorplan and scan chains, layout, notch and strip, clock tree, supply feed points, density, placed timing by unit), the hand-off views (`scripts/views/`) and the layout picture |
| `signoff/` | the sign-off configurations of both outlines, their feed points, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off judge), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and Python 3. The ASAP7 platform files are used where ORFS installs them.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): model tests, unit tests, four-state reset check, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff --early`, the floorplan, scan chain and layout checks, the feed points, a scan flush on the placed database, and the resume of `make signoff` with stand-in stages |
| `make function` | `signoff run signoff/quay_nms.toml --only lock,design,bench,coverage,mutants` |
| `make signoff` | every level from a clean checkout (`scripts/signoff.sh`): the base to GDS with its ECO, the strip from the base's tree to GDS with its ECO, the own checks, `signoff run --record` and the views of each, the four-state reset check, the bad inputs and the pin-order comparison. The two outlines run side by side with one detailed router at a time; a log a stage goes to `build/signoff_logs/` (six to seven hours) |
| `make signoff-resume` | continues a stopped `make signoff` of the same commit in the same build folder: keeps each build stage that finished (`build/signoff_steps/`), starts an ECO stage again from the copy of its database taken before it, builds the rest and runs every check again; refuses a checkout with changes |
| `make final` | the base from synthesis to `6_final.odb` and `6_final.gds` (112 minutes in pass 5 on eight threads) |
| `make eco` | timing repair on the routed database, then the final report and GDS again |
| `make eco-route` | the routed ECO pass after it: splits nets with a slew or capacitance miss on extracted parasitics, closes the notch wall's M2 track and any pinless macro slot that holds a router marker, routes the touched and marked nets again from every other net's wires, then the final report and GDS; a clean database is kept as it is |
| `make strip-final` | the strip outline from the base's database after the tree to GDS |
| `signoff run signoff/quay_nms.toml`, `signoff run signoff/quay_nms-strip.toml` | the whole sign-off of each outline, both modes |
| `make views VARIANT=base` (or `strip`) | GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pin table in `build/views/` |
| `make check-layout`, `make clock-tree-report`, `make density-report`, `make scan-shift`, `make check-pin-order` | own checks on the final databases |
| `make check-bad-inputs` | shows that each own check fails on a bad copy of its input |
| `make check-signoff-resume` | stops `scripts/signoff.sh` with stand-in stages in the strip's ECO and checks what its resume keeps and builds |
| `make place-report` | synthesis, floorplan, placement and repair, placed timing by unit, the floorplan check and the layout picture |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of this repository is `make test`.
