# Quay-NMS

Quay-NMS is the rotated 3-D box decode and non-maximum suppression block of the lidar perception chip. It takes the detection head's bird's-eye-view maps on a 128-bit AXI4-Stream, one cell per cycle at 1.1 GHz, picks the 3x3 local maxima of three class heatmaps, keeps the best 512 candidates of a frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a second stream in the fusion cluster's 800 MHz clock, with one trailer per frame. It is implemented flat in ASAP7 with 23 fakeram macros, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

![Placed layout, run place-3](runs/place-3.png)

The design is one level: there is no hierarchy of hardened blocks, so there is no flat-versus-hierarchical timing to compare.

## Status

The block is **not signed off**. The RTL, the testbench, the constraints and the flow through placement exist at full size. A first clock tree with the macros hung on the register tree meets setup after the tree and at global route, with no routing overflow, but hold at the macro pins is open (`runs/cts-1.rst`). Scan chains, detailed routing, GDS and the whole `signoff` run have not been made yet. Figures below come from commit 501dc0e: the function figures from `signoff run signoff/quay_nms.toml --only lock,design,bench,mutants,coverage`, the physical ones from run place-3 (`runs/place-3.rst`).

| Target (specification) | Measured | Source |
|---|---|---|
| clk_core 1.1 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | WNS -5.5 ps, TNS -46.9 ps after placement and repair, scan flops and clock gates in, ideal clocks | place-3 |
| hold also at FF, 10 ps uncertainty | not measured at FF; at SS after the tree -65.8 ps at macro pins, being repaired at global route (runs/cts-1.rst) | cts-1 |
| clk_sys 800 MHz, asynchronous | constrained; crossings bounded at 0.9 ns; not timed after a tree | constraints/ |
| scan shift at 100 MHz, own mode | `shift` mode written; chains not stitched yet | constraints/shift.sdc |
| port budgets 360 ps (s_head_), 560 ps of clk_sys (m_box_) | written with at_mean_arrival; `signoff --early` passes sdc, constrained and exceptions | early run in CI |
| SLVT at most 35% of cells | 0.1% (55 of 55,918 cells) | place-3 |
| utilisation 50% at base | 49.7% of the L less macros (W = 202.50 um), scan-inserted netlist | place-3 |
| utilisation 54% after the strip | 53.2% computed for the same netlist; strip outline not built | doc/specification.rst |
| region density at most 60% (plan, DR-6) | 62.7% (northwest), 64.3% (elbow), 63.4% (southeast), **open** | place-3, signoff/pending |
| signals on M1 to M7, M8 and M9 to the top | flow setting, checked by scripts/check_floorplan.tcl | place-3 |
| static IR drop 3% per rail | not measured | |
| workload decided within 35,000 cycles | 24,459 cycles (`bench_decide_cycles`) | bench, workload run |
| no input stall on the workload | 0 cycles (`bench_input_stall_cycles`) | bench, workload run |
| about 48,000 cells | 55,450 after synthesis with `CLIP_UNITS = 1` | place-3 |
| bench, coverage, mutants | 12 runs pass; coverage passes (90% of lines and branches); mutants pass the bars with survivors listed below | signoff, commit 501dc0e |

Open items stand in `signoff/pending`. Known weaknesses:

- Region densities are above the plan's 60% in all three regions, because the flip-flops are half of the scan-inserted cell area and the outline is sized for 50% utilisation.
- Three mutants survive the bench in the last mutant run, which still passes its bars (29 of 30, 18 of 20): a kept-bounds bank's read enable stuck at 1 (`rtl/regfile_64x64.v`), an edge lane's register enable stuck at 1 (`rtl/clip_edge_lane.v`), and the trailer's stored count captured on the inverted condition (`rtl/suppressor.v`). No test was found that shows any of them at the ports; simulation of larger scene sets did not, but that is no proof that none exists.
- The clipping unit's intersection is within about 0.4% of the larger box's area of the true area, not of the smaller one's (doc/specification.rst, "Intersection area").
- A reset of one clock domain alone cannot be applied, because `rst_n` feeds both domains.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` holds the simulation models of the four macro types |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the table generator and the case generator, with unit tests |
| `tests/` | generated test scenes (`tests/cases/`), unit tests of the RTL units, the four-state reset check |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface |
| `flow/` | synthesis, die sizing, floorplan, pins, macros, power grid, scan swap, and the make rules |
| `scripts/` | own checks (floorplan and scan, placed timing by unit) and the layout picture |
| `signoff/` | the signoff configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, verification |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off judge), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, and Python 3. The ASAP7 platform files are used where ORFS installs them.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run (`.ci/run`): model tests, unit tests, four-state reset check, `signoff --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff --early`, the floorplan and scan check |
| `make function` | `signoff run signoff/quay_nms.toml --only lock,design,bench,mutants` |
| `make place-report` | synthesis, floorplan, placement and repair, placed timing by unit, the floorplan check and the layout picture |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of this repository is `make test`.
