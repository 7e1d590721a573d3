# Quay-NMS

Quay-NMS is the rotated 3-D box decode and non-maximum suppression block of the lidar perception chip. It takes the detection head's bird's-eye-view maps on a 128-bit AXI4-Stream, one cell per cycle at 1.1 GHz, picks the 3x3 local maxima of three class heatmaps, keeps the best 512 candidates of a frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a second stream in the fusion cluster's 800 MHz clock, with one trailer per frame. It is implemented flat in ASAP7 with 23 fakeram macros, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

![Routed base layout, run signoff-6 (ECO run eco-6)](runs/signoff-6.png)

The design is one level: there is no hierarchy of hardened blocks, so there is no flat-versus-hierarchical timing to compare. It comes in two outlines with the same frozen netlist: `quay_nms-base`, and `quay_nms-strip`, whose notch is 10.8 um wider to the west (doc/integration.rst, "Two outlines").

## Status

Version 1.0. The base's figures come from run signoff-6 (signoff 1.6d, recorded with `--record` in `runs/signoff.csv`, started at commit bff603e) on the layout of ECO run eco-6: pass 4 of the flow (commit f52788c) and the ECO stage of this release. Neither outline is signed off.

- **quay_nms-base**: setup and hold are met in both modes at every corner (setup +6.2 ps at SS, hold +6.0 ps at FF), and routing, LVS, DRC, parasitics, clocks, crossings, equiv, rtl, gatesim, power, IR, coverage, mutants and goals pass. signoff-6 ends SIGNOFF FAIL on two items: 19 pins over the 320 ps slew limit at FF (worst 324.9 ps, now in `signoff/pending`), and the slack row of `signoff/pending`, which the run read before it was removed since nothing failed under it. The own checks pass on this layout (`make check-layout clock-tree-report check-feed-points density-report scan-shift`), except that region densities stay above 60%.
- The run before it, signoff-5 on eco-4, passed electrical and missed setup by 12.9 ps on one endpoint behind HB4xp67 hold buffers (`runs/eco-4.rst`); the ECO stage now sets the flow's dont-use list. An ECO that keeps untouched wires stopped three times with DRT-1231 (`runs/eco-5.rst`).
- **quay_nms-strip** has no routed database. Its global route is clean (setup -0.18 ps, hold +5.05 ps, run strip-3). Its router held at 10 markers in runs strip-2 and strip-4, along the notch's south wall and beside the pin edge of the two list macros, where the strip's placement is densest (`runs/strip-4.rst`). The router now stops after 12 iterations for the strip. The last strip run was stopped to give the base's ECO the memory, so the strip has no sign-off run and no views.
- Release 1.0 is this commit. `make signoff` was not run in one piece from a clean checkout, so this table is not shown to be reproduced by it; each stage was run on its own (`runs/runs.rst`).

| Target (specification) | base | strip | Source |
|---|---|---|---|
| clk_core 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: +6.2 ps at SS, extracted | -0.18 ps at global route; not routed | signoff-6, strip-3 |
| hold at SS and FF, 10 ps uncertainty | met: +6.0 ps at FF, +29.5 ps at SS | +5.05 ps at global route | signoff-6, strip-3 |
| shift mode, setup and hold | met: setup +412.6 ps at SS, hold +6.0 ps at FF | not run | signoff-6 |
| clock skew and port registers within 5% of the mean arrival | clocks check passes (88.2 ps skew at SS, port registers within 30.1 ps against 45.5 ps) | not run | signoff-6 |
| clock pin slew at most 60 ps at typical | passes (51.3 ps worst) | not run | signoff-6 |
| slew, capacitance | 19 pins at FF up to 324.9 ps against 320 ps; **open** | not run | signoff-6 |
| routing, LVS, DRC | 0 router markers, LVS and DRC pass (DRC in 89 of 441 windows) | router held at 10 markers | signoff-6, strip-4 |
| utilisation 50% at base, 54% after the strip | 50.4% (scan-inserted netlist over the free L) | 54.1% | `scripts/check_floorplan.tcl`, `scripts/check_layout.tcl` |
| region density at most 60% (plan, DR-6) | placed 57.3/64.3/57.4%, routed 68.9/72.9/67.1%; **open** | 65.7/78.7/75.8% at global route; **open** | `make density-report` (signoff-6 layout) |
| static IR drop 3% per rail, fed at the top's M8 crossings | 2.32% at 144.7 mW | not run | signoff-6 |
| strip free of cells, wires and vias; kept pins unchanged | not applicable | free after global route; 284 kept pins equal the base's | `scripts/check_layout.tcl`, design review S-1 |
| workload decided within 35,000 cycles, no input stall | 24,459 cycles, 0 stall cycles | same netlist | bench |
| about 48,000 cells | 56,185 after synthesis with `CLIP_UNITS = 1` | same netlist | synthesis |
| bench, coverage, mutants, rtl, equiv, gatesim | all pass; coverage 99.84% of lines, 99.89% of branches; three mutants survive, argued in doc/verification.rst | not run | signoff-6 |

## RTL freeze

The RTL is frozen from commit 129bafa. One change was made since, with its reason from run signoff-1: the sorter's bitmap lookups run in parallel (commit 2ab10e7, doc/specification.rst, "RTL freeze"). The frozen figures: `CLIP_UNITS = 1`, 56,185 cells after synthesis, an outline of W = H = 202.5 um with the northeast quarter notched out, a die area of 30,754.7 um2 for the L (41,006.25 um2 for the bounding square), 14,981.1 um2 of macros, and 7,945.9 um2 of scan-inserted standard cells (50.4% of the free L).

## Open items and weaknesses

Open items stand in `signoff/pending`. Known weaknesses:

- The base has 19 pins 4.9 ps over the slew limit at FF after its ECO (run signoff-6), cause not yet read. The ECO stage routes every signal net again, which costs a full detailed route (about 45 minutes on 12 threads) and changes the wiring of paths that the repair did not touch; the form that keeps untouched wires stopped with DRT-1231, cause not found (`runs/eco-5.rst`).
- The ECO's extraction rewrites every wire and drops the router's patches (`runs/eco-3.rst`); the stage therefore writes its database before extracting, and nothing else may write a database after `extract_parasitics`.
- The strip outline has no routed database: its router holds at 10 markers where its placement is densest, and the cure (a lower density cap under the notch wall and in the southeast channel) needs the strip's placement again.
- Region densities are above the plan's 60% in both outlines, most in the elbow. The base routes clean at them; the strip does not.
- Sign-off's `[frozen]` pin-order item misreads the L-shaped outline (a `tool:` row, tried again with signoff 1.6d); `make check-pin-order` stands in.
- The macro clock buffers are meant to clock each macro up to 40 ps before the registers; on the signoff-5 and signoff-6 layouts they arrive 26.0 ps after the registers' mean at SS (from -2.7 to +50.5 ps, `make clock-tree-report`).
- The hand-off views of the base were rebuilt from signoff-5's layout (figures in doc/integration.rst), not yet from signoff-6's; the strip has none.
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
| `make signoff` | every level from a clean checkout: the base to GDS with its ECO, the strip with its ECO, the own checks and `signoff run --record` on each, the views, the pin-order comparison and the bad inputs (hours) |
| `make final` | the base from synthesis to `6_final.odb` and `6_final.gds` (about 90 minutes on this machine) |
| `make eco` | timing repair on the routed database, then the final report and GDS again |
| `make strip-final` | the strip outline from the base's database after the tree to GDS |
| `signoff run signoff/quay_nms.toml`, `signoff run signoff/quay_nms-strip.toml` | the whole sign-off of each outline, both modes |
| `make views VARIANT=base` (or `strip`) | GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pin table in `build/views/` |
| `make check-layout`, `make clock-tree-report`, `make density-report`, `make scan-shift`, `make check-pin-order` | own checks on the final databases |
| `make check-bad-inputs` | shows that each own check fails on a bad copy of its input |
| `make place-report` | synthesis, floorplan, placement and repair, placed timing by unit, the floorplan check and the layout picture |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of this repository is `make test`.
