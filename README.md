# Quay-NMS

Quay-NMS is the rotated 3-D box decode and non-maximum suppression block of the lidar perception chip. It takes the detection head's bird's-eye-view maps on a 128-bit AXI4-Stream, one cell per cycle at 1.1 GHz, picks the 3x3 local maxima of three class heatmaps, keeps the best 512 candidates of a frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a second stream in the fusion cluster's 800 MHz clock, with one trailer per frame. It is implemented flat in ASAP7 with 23 fakeram macros, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

![Routed base layout, run signoff-3](runs/signoff-3.png)

The design is one level: there is no hierarchy of hardened blocks, so there is no flat-versus-hierarchical timing to compare. It comes in two outlines with the same frozen netlist: `quay_nms-base`, and `quay_nms-strip`, whose notch is 10.8 um wider to the west (doc/integration.rst, "Two outlines").

## Status

Version 1.0, figures from commit f52788c (layout) and the runs named below. Neither outline is signed off.

- **quay_nms-base** is routed to GDS with zero router markers, and 26 of sign-off's checks pass on it (run signoff-3, `runs/eco-2.rst`), among them routing, LVS, DRC, clocks, crossings, equiv, rtl, gatesim, power, IR, coverage and mutants. Open: setup -6.1 ps at SS on 5 endpoints, hold -7.2 ps at FF on 4 endpoints, and one pin 4.3 ps over the slew limit. The ECO stage meant for them was stopped before its detailed route ended. Run signoff-4 repeated it on the same layout with `--record` (`runs/signoff.csv`) and ends in SIGNOFF OPEN: every check passes but slack and electrical, whose misses stand in `signoff/pending`.
- **quay_nms-strip** reached global routing with no overflow, setup -0.18 ps and hold +5.05 ps (run strip-2). Its detailed router was killed out of memory at 10 markers, while three runs shared the machine. A second start alone on 14 threads did not end before this release, so the strip has no routed database and no sign-off run.
- Release 1.0 is this commit. `make signoff` was not run in one piece from a clean checkout. Its stages were run one by one in this session (`runs/runs.rst`), so this table is not yet shown to be reproduced by it.

| Target (specification) | base | strip | Source |
|---|---|---|---|
| clk_core 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | -6.1 ps at SS (5 endpoints, TNS -20.0 ps), extracted; **open** | -0.18 ps at global route; not routed | signoff-3, strip-2 |
| hold at SS and FF, 10 ps uncertainty | -7.2 ps at FF (4 endpoints); **open** | +5.05 ps at global route | signoff-3, strip-2 |
| shift mode, setup and hold | setup met; hold -7.2 ps (same endpoints as func) | not run | signoff-3 |
| clock skew and port registers within 5% of the mean arrival | clocks check passes (87.5 ps skew at SS, port registers within 30.1 ps against 45.5 ps) | not run | signoff-4 |
| clock pin slew at most 60 ps at typical | passes (54.4 ps worst) | not run | signoff-4 |
| slew, capacitance | one pin at 324.3 ps against 320 ps; **open** | not run | signoff-3 |
| routing, LVS, DRC | 0 router markers, LVS and DRC pass (DRC in 89 of 441 windows) | router killed at 10 markers | signoff-3, strip-2 |
| utilisation 50% at base, 54% after the strip | 50.4% (scan-inserted netlist over the free L) | 54.1% | `scripts/check_floorplan.tcl`, `scripts/check_layout.tcl` |
| region density at most 60% (plan, DR-6) | placed 57.3/64.3/57.4%, routed 68.9/72.9/66.8%; **open** | 65.7/78.7/75.8% at global route; **open** | `make density-report` |
| static IR drop 3% per rail, fed at the top's M8 crossings | 2.32% at 144.7 mW | not run | signoff-4 |
| strip free of cells, wires and vias; kept pins unchanged | not applicable | free after global route; 284 kept pins equal the base's | `scripts/check_layout.tcl`, design review S-1 |
| workload decided within 35,000 cycles, no input stall | 24,459 cycles, 0 stall cycles | same netlist | bench |
| about 48,000 cells | 56,185 after synthesis with `CLIP_UNITS = 1` | same netlist | synthesis |
| bench, coverage, mutants, rtl, equiv, gatesim | all pass; coverage 99.84% of lines, 99.89% of branches; three mutants survive, argued in doc/verification.rst | not run | signoff-3 |

## RTL freeze

The RTL is frozen from commit 129bafa. One change was made since, with its reason from run signoff-1: the sorter's bitmap lookups run in parallel (commit 2ab10e7, doc/specification.rst, "RTL freeze"). The frozen figures: `CLIP_UNITS = 1`, 56,185 cells after synthesis, an outline of W = H = 202.5 um with the northeast quarter notched out, a die area of 30,754.7 um2 for the L (41,006.25 um2 for the bounding square), 14,981.1 um2 of macros, and 7,945.9 um2 of scan-inserted standard cells (50.4% of the free L).

## Open items and weaknesses

Open items stand in `signoff/pending`. Known weaknesses:

- The base misses setup by 6.1 ps and hold by 7.2 ps on a few endpoints. The ECO stage that should take them now routes every signal net again from the updated guides, which costs a full detailed route, and it has not yet run to its end.
- The strip outline has no routed database: its router was killed out of memory.
- Region densities are above the plan's 60% in both outlines, most in the elbow. The base routes clean at them.
- Sign-off's `[frozen]` pin-order item misreads the L-shaped outline (a `tool:` row); `make check-pin-order` stands in.
- The macro clock buffers are meant to clock each macro up to 40 ps before the registers; they arrive 14 to 21 ps after the registers' mean (`scripts/report_clock_tree.tcl`), and most remaining hold misses are inputs of one store macro.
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
