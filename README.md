# Quay-NMS

Quay-NMS is the rotated 3-D box decode and non-maximum suppression block of the lidar perception chip. It takes the detection head's bird's-eye-view maps on a 128-bit AXI4-Stream, one cell per cycle at 1.1 GHz, picks the 3x3 local maxima of three class heatmaps, keeps the best 512 candidates of a frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a second stream in the fusion cluster's 800 MHz clock, with one trailer per frame. It is implemented flat in ASAP7 with 23 fakeram macros, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

![Routed and signed-off base layout of the current RTL, run signoff-12](runs/signoff-12.png)

The design is one level: there is no hierarchy of hardened blocks, so there is no flat-versus-hierarchical timing to compare. It comes in two outlines with the same frozen netlist: `quay_nms-base`, and `quay_nms-strip`, whose notch is 10.8 um wider to the west (doc/integration.rst, "Two outlines").

## Status

The clipping unit was re-specified and rewritten after release 1.0 (commit 6e4bcc7, doc/specification.rst, "Intersection area" and "RTL freeze"). Its earlier intersection was off by up to 3.9% of the larger box's area for long thin boxes crossing away from their centers, far beyond the 0.4% that the specification then stated, and gave `I > 0` for some pairs that do not intersect, so candidates that barely touched a kept box could be suppressed. The unit now works in the kept box's frame, with every decision exact and `|I - true area| <= areaB / 7,000 + 1`. The smaller netlist gives a smaller outline (W = 201.42 um, and 200.88 um after the third change under "RTL freeze" below), so both outlines must be laid out again.

- **Both outlines of the current RTL are routed. The base is signed off; the strip passes every check but sign-off's pin-order item, a `tool:` row.** Run signoff-12 (`runs/signoff-12.rst`) made both from a clean checkout: `make signoff` at commit 9a0140c, continued by `make signoff-resume` at 8d83bba and again at 8cbdf17 (ECO scripts and documents changed between them).
  - **Base:** **SIGNOFF PASS quay_nms-base, 28 checks**, with +6.73 ps setup at SS and +8.32 ps hold at FF on extracted parasitics, 0 router markers, and the rtl check passing with the narrowed `[[retimed]]` entries (1,461 of 33,047 compare points on random cycles). Its own checks, views, four-state reset check and bad-input check passed in the same run; the bad-input check passed after its chain maker was mended (commit 9da8806).
  - **Strip:** **SIGNOFF OPEN quay_nms-strip, 28 checks passed**, with +3.38 ps setup at SS and +5.07 ps hold at FF, 0 router markers, DRC and LVS clean. Only the `[frozen]` pin-order item is open: sign-off misreads the L-shaped outline (a `tool:` row in `signoff/pending`), and `make check-pin-order` found the 284 kept pins equal to the base's. Its own checks and views passed.
  - **How the strip closed:** its first sign-off failed `clocks` on one port register, `queue_write_pointer[3]` (the first flop of scan chain 5), clocked 51.5 ps after the mean at SS against 45.5 ps allowed. Its leaf clock buffer is fed from a branch buffer 75 um away. The routed ECO pass now moves such a register to a nearby leaf clock net (commit 8b36230). That pass was run again by hand on the strip from the copy taken before it, then its checks and sign-off. A dry run of the new step on the base moved nothing, but the base's pass has not been run again at 8b36230, and `build/signoff_steps/` does not yet record either pass at that commit.
  - The figures are in `runs/signoff.csv`.
- **Version 1.0**, tag `v1.0`, stays the last release, of the earlier RTL: `make signoff` on a clean checkout of commit 4ef3488 (release run release-1, `runs/release-1.rst`) signed off the base (signoff-8, SIGNOFF PASS, 28 checks) and left the strip open on the `[frozen]` pin-order item, which sign-off misreads on the L-shaped outline (a `tool:` row in `signoff/pending`). Release run release-2 repeated the base's figures at commit 14a92fc. The layout columns of the table below are from those runs and describe that earlier design.

| Target (specification) | current RTL, base (8d83bba, run signoff-12) | current RTL, strip (8b36230, run signoff-12) | v1.0 base | v1.0 strip | Source |
|---|---|---|---|---|---|
| clk_core 1.1 GHz at SS, 5% OCV, 30 ps setup uncertainty | met: +6.73 ps at SS, extracted | met: +3.38 ps at SS, extracted | met: +3.8 ps at SS, extracted | met: +7.2 ps at SS | signoff-8 (release-1) and signoff-9 (release-2), signoff-strip-3 |
| hold at SS and FF, 10 ps uncertainty | met: +8.3 ps at FF, +27.4 ps at SS | met: +5.1 ps at FF, +15.6 ps at SS | met: +5.8 ps at FF, +29.4 ps at SS | met: +6.9 ps at FF, +4.6 ps at SS | signoff-8, signoff-strip-3 |
| shift mode, setup and hold | met: setup +449.2 ps at SS, hold +8.3 ps at FF | met: setup +432.2 ps at SS, hold +5.1 ps at FF | met: setup +413.6 ps at SS, hold +5.8 ps at FF | met: setup +400.1 ps at SS, hold +4.6 ps at SS | signoff-8, signoff-strip-3 |
| clock skew and port registers within 5% of the mean arrival | passes (port registers within 34.7 ps against 45.5 ps at SS) | passes (port registers within 24.7 ps at SS, after the routed ECO pass moved one register; 51.5 ps before) | passes (port registers within 31.6 ps against 45.5 ps at SS) | passes (port registers within 40.9 ps at SS) | signoff-8, signoff-strip-3 |
| clock pin slew at most 60 ps at typical | passes (51.5 ps worst) | passes (57.1 ps worst) | passes (55.5 ps worst) | passes (45.8 ps worst) | signoff-8, signoff-strip-3 |
| slew, capacitance | passes (worst 301.7 ps at SS against 320 ps) | passes (worst 312.3 ps at SS) | passes (worst 291.5 ps at SS against 320 ps) | passes (worst 313.9 ps at FF, 307.7 ps at SS) | signoff-8, signoff-strip-3 |
| routing, LVS, DRC | 0 router markers, LVS and DRC pass | 0 router markers, LVS and DRC pass | 0 router markers, LVS and DRC pass | 0 router markers, LVS and DRC pass | signoff-8, signoff-strip-3 |
| utilisation 50% at base, 54% after the strip | 50.3% (scan-inserted netlist over the free L) | 54.3% (scan-inserted netlist with the tie cells over the free L with the strip) | 50.4% (scan-inserted netlist over the free L) | 54.1% | `scripts/check_floorplan.tcl`, `scripts/check_layout.tcl` |
| region density at most 60% (plan, DR-6) | routed 70.8/74.3/66.0%; **open** | routed 68.2/78.9/75.7%; **open** | placed 57.3/64.3/57.4%, routed 68.9/72.9/67.0%; **open** | 65.8/78.8/75.9% routed; **open** | `make density-report` (signoff-12; release-1 and strip-8 for v1.0) |
| static IR drop 3% per rail, fed at the top's M8 crossings | 2.26% at 145.1 mW | 2.30% at 144.9 mW | 2.32% at 144.7 mW | 2.35% at 144.2 mW | signoff-8, signoff-strip-3 |
| strip free of cells, wires and vias; kept pins unchanged | not applicable | passes: no cell, wire or via in the keep-out; 284 kept pins equal the base's; sign-off's pin-order item **open** (`tool:`) | not applicable | passes: no cell, wire or via in the keep-out; 284 kept pins equal the base's; sign-off's pin-order item **open** (`tool:`) | `scripts/check_layout.tcl`, `make check-pin-order`, signoff-strip-3 |
| workload decided within 35,000 cycles with two clipping units and 53,432 with one, no input stall | 36,283 cycles on a frame in which no pair is cancelled (throughput-1), 30,039 on the model's scene; 0 stall cycles | same netlist and bench: 30,039 cycles on the model's scene, 0 stall cycles (signoff-12) | 24,459 cycles, 0 stall cycles | 24,459 cycles, 0 stall cycles | bench (`make function` in the CI run of b281782, `runs/throughput-1.rst`; signoff-8, signoff-strip-3) |
| about 48,000 cells (72,000 allowed) | 54,201 after synthesis with `CLIP_UNITS = 1` (sign-off counts 54,178, signoff-12); 63,566 placed and routed | same netlist; 62,220 placed and routed | 56,185 | same netlist | synthesis (place-5; pass 5) |
| bench, coverage, mutants, rtl, equiv, gatesim | all pass on the routed base (signoff-12; three mutants survive, argued in doc/verification.rst) | all pass on the routed strip (signoff-12; three mutants survive, argued in doc/verification.rst) | all pass | all pass | `make function` at 6e4bcc7; signoff-8, signoff-strip-3 |

## RTL freeze

The RTL is frozen from commit 129bafa. Three changes were made since, each with its reason (doc/specification.rst, "RTL freeze"): the sorter's bitmap lookups run in parallel (commit 2ab10e7, from run signoff-1), the clipping unit takes the intersection in the kept box's frame (commit 6e4bcc7, from the failing case `far_crossing`), and the clipping unit's three-operand sums and the sorter's pick word are restructured for the worst paths of run signoff-10, with every value and cycle unchanged (commits fff074c to 8e528ed). The figures now: `CLIP_UNITS = 1`, 54,201 cells after synthesis, an outline of W = H = 200.88 um with the northeast quarter notched out, a die area of 30,264.6 um2 for the L (40,352.8 um2 for the bounding square), 14,981.1 um2 of macros, and 7,686.4 um2 of scan-inserted standard cells (50.3% of the free L). The smaller netlist moved the outline one grid step down (run place-6); the strip outline, its feed points and the integration notes' strip figures were rebuilt on it in run signoff-12.

## Open items and weaknesses

Open items stand in `signoff/pending`. Known weaknesses:

- The strip is not formally signed off, in release 1.0 or on the current RTL, while sign-off misreads its pin order (below).
- The strip's clock tree feeds the leaf buffer `clkbuf_leaf_24_clk_core_regs`, by the notch's elbow, from a branch buffer 75 um south of it, so its registers arrive about 53 ps after the mean of all `clk_core` registers at SS (run signoff-12). The routed ECO pass moved the one port register among them to another leaf; the other 19 (the two stages of the `vox_sync_req` synchronizer among them) are not port registers to sign-off and meet timing, and the tree itself was not mended.
- The routed ECO pass picks port registers by its own walk of the netlist from the budgeted ports through gates, not by sign-off's list; on run signoff-12 it found the register that sign-off failed. It moves a register only to an ungated leaf net within 25 um whose registers lie within 20 ps of the mean. On the base it has been tried only as a dry run (no register to move); the base's routed ECO pass has not been run again at commit 8b36230.
- `make clock-tree-report` counts only the stream ports' registers as port registers (121 of `clk_core`), while sign-off counts 125, among them `queue_write_pointer[3]`, the first flop of scan chain 5, which `func` times from `scan_in[5]`; it did not see the strip's late `queue_write_pointer[3]`.
- The strip's ECO stage put in 771 hold buffers for 754 endpoints under its hold margin, most of them scan inputs, where the base's took 164 (run signoff-12); the cause was not traced.
- The outline's sizing rule has had its design review (doc/design_review.rst, O-1 to O-9). Still open: the macros are placed against `W/2 - W/20`, which clears the 10.8 um strip by 0.244 um (0.271 um on the 201.42 um outline) (O-3, guarded by `scripts/check_floorplan.tcl` and by `flow/size_die.tcl`'s stop), and the rule leaves out the tie cells that the checks count (O-5). The mends of O-1, O-2, O-4 and O-8 (commit 16dabdf) came after run signoff-10 had taken its build inputs, so that run's flow is the one before them.
- The clipping unit's multiplier parts (17 by 14 and 17 by 12 bits) and three-operand sums held the worst paths before each repair (runs place-5 and cts-6), and the placement repair took 39 minutes. With the sums in carry-save form (run place-6) the repair took 27.6 minutes on four threads and left -6.0 ps at placement (-4.6 ps in place-5), with a corner place still the worst endpoint, since synthesis maps its final adder partly as a chain. After the tree and the global route of run signoff-11 the clipping unit still holds the base's worst paths (-8.8 ps at global-route RC).
- The ECO stage (`make eco`) repairs on extracted parasitics (wire-load estimates for the nets it makes) and then routes every signal net again, which costs a full detailed route (about an hour on 12 threads in eco-7, 63 minutes at the base and 97 at the strip in release-2) and changes the wiring of paths that the repair did not touch. The routed ECO pass after it starts from every net's wires and routes the touched nets again, though the router's later passes still rip up nets near a marker (503 nets changed on the strip, 491 outside the pass's 14, `runs/strip-8.rst`). It also repairs setup and hold on the routed database's extracted parasitics, so that its estimate holds once routed (+6.68 ps estimated, +6.73 ps routed in run signoff-12). Its router can stop with DRT-1231 on a pin whose net kept its wires (eco-5; signoff-12's first try): the pass then reads the pin from its log, removes that net's wires and routes again, up to four tries, and signoff-12 routed clean after one.
- The routed ECO pass closes a pinless slot between macros only where a router marker lies, and looks for slots along x only. It reads the newest router report by date, which a reused build folder can make the wrong one (`runs/strip-8.rst`, review R-5).
- The ECO's extraction rewrites every wire and drops the router's patches (`runs/eco-3.rst`); the stage therefore writes its database before extracting, and nothing else may write a database after `extract_parasitics`.
- Region densities are above the plan's 60% in both outlines, most in the elbow. Both route clean at them (run signoff-12).
- Sign-off's `[frozen]` pin-order item misreads the L-shaped outline (a `tool:` row, tried again with signoff 1.6d); `make check-pin-order` stands in.
- The macro clock buffers are meant to clock each macro up to 40 ps before the registers; on the current RTL's routed base they arrive 23.2 ps after the registers' mean at SS (from +4.4 to +55.5 ps, `make clock-tree-report` in run signoff-12) and on its strip 29.6 ps after it (from +0.3 to +79.3 ps); in release 1.0, 26.0 ps after it on the signoff-7 layout and 12.3 ps on strip-8's.
- Three mutants survive the mutants check. doc/verification.rst argues from the RTL that none can reach the ports; none of the arguments is a proof by a tool. The second draw (`--seed 2`) catches all 50 of its mutants.
- The rtl check rested 237 to 359 compare points on random cycles in release 1.0, and the moved registers are listed under `[[retimed]]`, each by the bits that synthesis moves (`runs/rtl-1.rst`). On the current RTL the check passes on run signoff-11's base after global route and in sign-off run signoff-12 on the routed base and the routed strip, each with 1,461 of 33,047 compare points on random cycles, and 26 points (the `m_box_tdata` sign copies first) always X there and so not compared (`runs/rtl-5.rst`); points that never change in the random cycles are checked only by the bench and the gate-level simulation.
- The clipping unit's intersection is within `areaB / 7,000 + 1` of the true area (doc/specification.rst, "Intersection area"), so at the smallest kept boxes the final rounding alone moves the IoU by up to 0.1 percentage points. The unit takes 36 cycles a pair, against 28 before. With one unit the limit is 53,432 cycles, and a workload frame in which no pair is cancelled takes 36,283 (`runs/throughput-1.rst`).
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
| `make signoff-resume` | continues a stopped `make signoff` in the same build folder: keeps each build stage that finished with the same committed inputs as it and the stages before it read (`build/signoff_steps/`; the ECO scripts are read only by the ECO stages), starts an ECO stage again from the copy of its database taken before it, builds the rest and runs every check again; refuses a checkout with changes |
| `make final` | the base from synthesis to `6_final.odb` and `6_final.gds` (112 minutes in pass 5 on eight threads) |
| `make eco` | timing repair on the routed database, then the final report and GDS again |
| `make eco-route` | the routed ECO pass after it: splits nets with a slew or capacitance miss, moves a port register clocked more than 40 ps from the `clk_core` mean to a nearby leaf clock net, and repairs setup and hold on extracted parasitics, closes the notch wall's M2 track and any pinless macro slot that holds a router marker, routes the touched and marked nets again from every other net's wires, then the final report and GDS; a clean database is kept as it is |
| `make strip-final` | the strip outline from the base's database after the tree to GDS |
| `signoff run signoff/quay_nms.toml`, `signoff run signoff/quay_nms-strip.toml` | the whole sign-off of each outline, both modes |
| `make views VARIANT=base` (or `strip`) | GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode and the pin table in `build/views/` |
| `make check-layout`, `make clock-tree-report`, `make density-report`, `make scan-shift`, `make check-pin-order` | own checks on the final databases |
| `make check-bad-inputs` | shows that each own check fails on a bad copy of its input |
| `make check-signoff-resume` | stops `scripts/signoff.sh` with stand-in stages in the strip's ECO and checks what its resume keeps and builds, after commits of documents, of each ECO script and of the RTL |
| `make place-report` | synthesis, floorplan, placement and repair, placed timing by unit, the floorplan check and the layout picture |
| `make cases` | regenerates `tests/cases/` from the model |

The test command of this repository is `make test`.
