# Quay-NMS

Quay-NMS is the rotated 3-D box decode and non-maximum suppression block of the lidar perception chip. It takes the detection head's bird's-eye-view maps on a 128-bit AXI4-Stream, one cell per cycle at 1.1 GHz, picks the 3x3 local maxima of three class heatmaps, keeps the best 512 candidates of a frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a second stream in the fusion cluster's 800 MHz clock, with one trailer per frame. It is implemented flat in ASAP7 with 23 fakeram macros, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

![Routed layout, run signoff-1](runs/signoff-1.png)

The design is one level: there is no hierarchy of hardened blocks, so there is no flat-versus-hierarchical timing to compare.

## Status

The block is **not signed off**: the first whole `signoff` run on the routed GDS ends in SIGNOFF FAIL, with every miss listed in `signoff/pending` (`runs/signoff-1.rst`). RTL, testbench, constraints and the flow exist at full size, and the RTL is frozen (see below). Scan chains are stitched and flushed on the final database, the clock tree carries the macros on the register tree, global routing has no overflow, and IR drop, power, gate-level simulation, equivalence, coverage and mutants pass sign-off. Open: setup at SS (-80.9 ps), hold at FF (-28.0 ps), an unbuffered scan_en, clock slew at 28 pins, 167 router markers with 11 shorts, and the rtl check. The ECO stage that addresses the first four repaired setup, hold and scan_en in its own session, but stopped in incremental global routing because legalisation had moved the neighbours of the new buffers (`runs/eco-1.rst`); with unchanged cells locked and clock ports left alone, a second try failed to legalise one slew buffer among the locked cells, so the ECO is still open. Figures name their run: sign-off figures come from run signoff-1 (layout of commit 55c1870, configuration e7b5778), the function figures from `make function` at commit 129bafa, the tree figures from runs cts-2 to cts-4 (`runs/cts-2.rst`).

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 1.1 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | -80.9 ps at SS (162 endpoints, TNS -3.40 ns), +152 ps at TT, +244 ps at FF, extracted; **open** | signoff-1 |
| hold at SS and FF, 10 ps uncertainty | -28.0 ps at FF (34 endpoints), -17.5 ps at SS (1 endpoint); **open** | signoff-1 |
| clk_sys 800 MHz, asynchronous | crossings listed in the configuration after signoff-1; `signoff --only structure,crossings` on the signoff-1 database passes (7 of 7 crossing items); clk_sys skew 18.9 ps (slow) | signoff-1 database |
| scan: eight chains, 0 to 6 on clk_core, 7 on clk_sys | stitched after global placement and again by leaf net after the tree; the flush passes on all eight chains of the final database; shift mode has the scan_en miss | signoff-1, `tests/scan` |
| port registers within 5% of the period of the mean clock arrival | 46.9 ps at SS against 45.5 ps (15 of 125 registers); **open** | signoff-1 |
| clock pin slew at most 60 ps at typical | 106.2 ps worst, 28 of 10,390 pins over; **open** | signoff-1 |
| SLVT at most 35% of cells | 1.9% (1,299 of 67,079 cells) | signoff-1 database, `scripts/check_layout.tcl` |
| utilisation 50% at base | 49.9% of the L less macros (W = 202.50 um), scan-inserted netlist; 62.0% on the routed database | place-4, signoff-1 |
| utilisation 54% after the strip | 53.2% computed for the same netlist; strip outline not built | doc/specification.rst |
| region density at most 60% (plan, DR-6) | 63.0% (northwest), 64.4% (elbow), 62.6% (southeast), **open** | place-4, signoff/pending |
| signals on M1 to M7, M8 and M9 to the top | routed on M2 to M7, no wire on M8 or M9 | signoff-1 |
| static IR drop 3% per rail, fed at the top's M8 crossings | 2.31% (16.2 mV) at 144.1 mW, fed at 140 points a net at a 21.6 um M8 pitch | signoff-1 |
| workload decided within 35,000 cycles | 24,459 cycles (`bench_decide_cycles`) | bench, workload run |
| no input stall on the workload | 0 cycles (`bench_input_stall_cycles`) | bench, workload run |
| about 48,000 cells | 55,450 after synthesis with `CLIP_UNITS = 1` | synthesis |
| bench, coverage, mutants | 12 runs pass; coverage 99.84% of lines, 99.89% of branches; mutants 29 of 30 and 18 of 20, survivors below | `make function`, commit 129bafa |

## RTL freeze

The RTL is frozen from commit 129bafa (RTL last changed at 82de138). From here an RTL change needs a reason from a report, a review or a failing test. The frozen figures: `CLIP_UNITS = 1`, 55,450 cells after synthesis, an outline of W = H = 202.5 um with the northeast quarter (101.25 um square) notched out, a die area of 30,754.7 um2 for the L (41,006.25 um2 for the bounding square), 14,981.1 um2 of macros, and 7,867.4 um2 of scan-inserted standard cells (49.9% of the free L).

## Open items and weaknesses

Open items stand in `signoff/pending`. Known weaknesses:

- Region densities are above the plan's 60% in all three regions, because the flip-flops are half of the scan-inserted cell area and the outline is sized for 50% utilisation.
- The detailed router stops after four iterations (`DETAILED_ROUTE_END_ITERATION = 3`) because each iteration took about half an hour on eight threads with 5,600 violations left after the second, mostly end-of-line and spacing on M2 and M3. It left 259 markers of its own; sign-off counts 167 and LVS 11 shorts at them.
- The flow's own antenna checks after routing take about 15 minutes each, though ASAP7 has no antenna rules.
- The rtl check finds 111 registers whose next state differs from the RTL, while the final netlist equals the synthesised one and the bench passes on both; the cause has not been found.
- Hold repair puts a buffer on most scan steps: the repair after the tree adds 3.9% of cell area.
- The gated clock branches arrive up to 51.5 ps before the ungated ones (typical corner).
- Three mutants survive the bench in the last mutant run, which still passes its bars (29 of 30, 18 of 20): a kept-bounds bank's read enable stuck at 1 (`rtl/regfile_64x64.v`), an edge lane's register enable stuck at 1 (`rtl/clip_edge_lane.v`), and the trailer's stored count captured on the inverted condition (`rtl/suppressor.v`). No test was found that shows any of them at the ports; simulation of larger scene sets did not, but that is no proof that none exists.
- The clipping unit's intersection is within about 0.4% of the larger box's area of the true area, not of the smaller one's (doc/specification.rst, "Intersection area").
- A reset of one clock domain alone cannot be applied, because `rst_n` feeds both domains.
- The scan flush test has no delays; shift timing is left to sign-off's `shift` mode. Capture with `scan_en` low is not tested.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the simulation models of the four macro types |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the table generator and the case generator, with unit tests |
| `tests/` | generated test scenes (`tests/cases/`), unit tests of the RTL units, the four-state reset check, the scan flush test (`tests/scan/`), bad inputs for the own checks (`tests/checks/`) |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface |
| `flow/` | synthesis, die sizing, floorplan, pins, macros, power grid, scan swap and stitching, clock tree hooks, the ECO stage, and the make rules |
| `scripts/` | own checks (floorplan and scan chains, layout and notch, clock tree, supply feed points, placed timing by unit) and the layout picture |
| `signoff/` | the signoff configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off judge), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and Python 3. The ASAP7 platform files are used where ORFS installs them.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): model tests, unit tests, four-state reset check, `signoff --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff --early`, the floorplan, scan chain and layout checks, the feed points, and a scan flush on the placed database |
| `make function` | `signoff run signoff/quay_nms.toml --only lock,design,bench,coverage,mutants` |
| `make final` | the whole flow to `6_final.odb` and `6_final.gds` (synthesis to GDS, about three hours on this machine) |
| `make eco` | timing repair on the routed database, then the final report and GDS again |
| `signoff run signoff/quay_nms.toml` | the whole sign-off on the final database and GDS, both modes |
| `make check-layout`, `make clock-tree-report`, `make scan-shift` | own checks on the final database |
| `make check-bad-inputs` | shows that each own layout check fails on a bad copy of a database |
| `make place-report` | synthesis, floorplan, placement and repair, placed timing by unit, the floorplan check and the layout picture |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of this repository is `make test`.
