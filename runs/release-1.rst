Release run 1: ``make signoff`` on a clean checkout of commit 4ef3488
=====================================================================

Commit 4ef3488 was cloned into an empty folder, its ``build/`` made a link to an empty folder, and ``make signoff`` run once, alone on the machine (15 cores, 47 GB) apart from one ``make test`` of the same commit on four threads during the first hour. It started at 06:21:19 UTC. The stamps of ``scripts/signoff.sh`` (``build/signoff_logs/``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Start (UTC)
     - End (UTC)
     - Minutes
   * - base_global_route
     - 8
     - 06:21:19
     - 06:48:10
     - 27
   * - base_final (detailed route, fill, report, GDS)
     - 8
     - 06:48:10
     - 08:01:21
     - 73
   * - strip_tree (strip floorplan, placement, tree), beside base_final
     - 6
     - 06:48:10
     - 06:58:46
     - 11
   * - strip_global_route, beside base_final
     - 3
     - 06:58:46
     - 07:16:00
     - 17
   * - base_eco
     - 12
     - 08:01:21
     - 08:50:00
     - 49
   * - base own checks, signoff-8 (``-j 4``), base views, four-state reset check, bad inputs, beside strip_final
     - 4 to 8
     - 08:50:00
     - 09:26:29
     - 36
   * - strip_final (detailed route, fill, report, GDS)
     - 12
     - 08:50:00
     - 10:03:26
     - 73
   * - strip_eco
     - 12
     - 10:03:26
     - 11:30:11
     - 87
   * - strip own checks, signoff-strip-2 (``-j 12``), strip views, pin-order check
     - 8 to 12
     - 11:30:11
     - 11:49:45
     - 20

The whole command took 5 h 28 min and ended with status 1, because the strip is not signed off::

   quay_nms-base: SIGNOFF PASS quay_nms-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   quay_nms-strip: SIGNOFF FAIL quay_nms-strip (not signed off): 26 passed; failed: electrical; open: frozen, routing; not applicable: antenna, rebuilt, levels, faults, record

The same ``make test`` (``.ci/run``, ``JOBS=4 NUM_CORES=4``, an empty ``HOME``) on another clone of 4ef3488 gave ``10 passed, 0 failed``.

Reproduction
------------

The flow gives the same result at the same thread count, and every figure that earlier runs recorded came out the same:

- synthesis: 56,162 cells in sign-off's count, as in signoff-7;
- base global route: -31.65 ps setup and -12.72 ps hold before its repair, +3.50 and +3.87 ps after it, no overflow, as passes 4 and 5;
- base detailed route: 26,743, 4,642, 3,814, 231, 10, 3, 3, 0 markers, peak 22.5 GB;
- base ECO: before it -6.09 ps setup at SS, -7.18 ps hold at FF, TNS -20.04 ps and one slew miss, as eco-7 read pass 5; 269 nets changed; the router went 27,038, 4,602, 3,849, 201, 3, 0 markers, as in eco-7; after it +3.82 and +5.78 ps, no slew or capacitance miss, and no clock net with a sink over 60 ps at SS, so the clock-net split added in commit 8c640b5 changed nothing at the base;
- strip global route: -76.96 and -9.83 ps before its repair, -0.18 and +5.05 ps after it, no overflow, as strip-2 and strip-7.

Base: run signoff-8
-------------------

``signoff run signoff/quay_nms.toml -j 4 --record`` (signoff 1.6d) on the base's ECO database, beside the strip's router, ended::

   SIGNOFF PASS quay_nms-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_decide_cycles=24459 bench_input_stall_cycles=0 synth_cells=56162 die_area_um2=41006
   core_area_um2=40136 cell_area_um2=9540.1 wire_length_um=4.4184e+05 power_mw=144.69 period_ns=0.909
   setup_slack_ns=0.003824 hold_slack_ns=0.005781 timed_endpoints=45180 exceptions=13 excepted_endpoints=524
   max_delays_ns=0.9

The figures that it wrote to ``runs/signoff.csv`` equal those of signoff-7 to the last digit, so the file did not change. Its three surviving mutants are the ones that doc/verification.rst argues, and the rtl check rested 359 of 33,701 compare points on random cycles.

The base's own checks, in the same chain, all passed: ``check-layout`` (no cell, pin, wire or via in the notch; 9,540.1 um2 of cells over the free L, 60.5% placed and routed), ``clock-tree-report`` (port registers within +19.7 ps of the registers' mean at SS, +21.0 ps at FF; macros +26.0 ps after the mean at SS), ``check-feed-points`` (140 points a net on the M7 pins), ``density-report`` (northwest 68.9%, elbow 72.9%, southeast 67.0%, above the plan's 60%: ``floorplan_density`` in ``signoff/pending``) and ``scan-shift`` (all 8 chains, 2,994 shifts each, no mismatch). Then ``make views VARIANT=base`` passed with the abstract's read-back, and its clock-to-output, setup and hold figures equal those in doc/integration.rst, "Views"; the four-state reset check passed; and ``make check-bad-inputs`` gave "every bad input failed and every good input passed" (30 cases).

Strip: ECO and run signoff-strip-2
----------------------------------

The strip's routed database repeated strip-7 (router 34,365, 8,098, 6,640, 391, 47, 19, 19, 10, then 10 up to its twelfth iteration). This was the first ECO stage on the strip, with the clock-net split of commit 8c640b5. Before it: -11.29 ps setup at SS, -2.86 ps hold at FF, TNS -15.54 ps, 68 slew misses and 4 clock nets with a sink over 60 ps at SS. The ECO split those 4 leaf nets (``clknet_1_1__leaf__51825_``, ``clknet_3_0__leaf__51822_``, ``clknet_3_0__leaf__51817_``, ``clknet_3_6__leaf__51817_``), inserted 15 slew buffers and 94 hold buffers and resized 8 cells. Legalisation failed once on ``eco_clkbuf_split_1`` and passed with 105 locked neighbours freed within 2 um (largest move 18.4 um); 309 nets changed. The full reroute went 34,884, 7,965, 6,663, 524, 92, 41, 39, 39, 19 markers and held at 19 to its twelfth iteration. After it, in the ECO's session: +2.53 ps setup, +8.83 ps hold, no clock net over the bound, and 40 slew misses.

``signoff run signoff/quay_nms-strip.toml -j 12 --record`` (signoff 1.6d) ended::

   SIGNOFF FAIL quay_nms-strip (not signed off): 26 passed; failed: electrical; open: frozen, routing

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-strip-1 (strip-7, no ECO)
     - signoff-strip-2 (release-1, after the ECO)
   * - setup at SS, func
     - -11.3 ps, 3 endpoints
     - +2.5 ps (met)
   * - hold at FF / SS
     - -2.9 ps at FF
     - +7.3 / +5.1 ps (met)
   * - slew (limit 320 ps)
     - 65 pins at SS up to 376.0 ps
     - 25 pins at SS, 37 at TT, 40 at FF, worst 360.1 ps at FF (``_80639_/A``); **fails**
   * - clock pin slew at TT (limit 60 ps)
     - 91.1 ps at 26 pins
     - 45.6 ps (met)
   * - port registers against the mean arrival at SS (45.5 ps allowed)
     - 42.6 ps
     - 42.1 ps
   * - router markers
     - 10
     - 19: the same 2 M3 shorts of ``_07267_`` with the obstruction under the notch's south wall (x = 90.79 and 116.96 um), and 17 M4 spacing and end-of-line markers at x = 122.66 um, the east pin edge of ``u_list_b0`` and ``u_list_b1``, on 9 nets; **open**
   * - IR drop, power
     - 2.35%, 144.2 mW
     - 2.35%, 144.2 mW
   * - frozen pin order
     - 3 neighbour changes (``tool:`` row)
     - the same

The strip's own checks: ``check-layout`` fails on the 2 wires and 2 vias of ``_07267_`` in the keep-out and lists the region densities (northwest 65.8%, elbow 78.8%, southeast 75.9%) as open; the strip is 10.80 um wide (at least ``W/20`` = 10.125 um) and the frozen netlist is 54.1% of the free L. The feed points, the clock-tree report and the flush of all 8 chains with the base's chain list pass. ``make views VARIANT=strip`` passed with the abstract's read-back, and ``make check-pin-order`` found the 284 kept pins equal to the base's. The layout picture is ``runs/release-1-strip.png``.

Reading: the ECO closed the strip's timing and clock slew, and left slew misses that the full reroute made after the ECO's repair, since the stage repairs slew before it routes every net again. Its reroute doubled the M4 markers at the list macros' pin edge. The ECO full reroute is the third routing attempt on the strip after the caps of strip-5 and strip-6, so the routing row stays in ``signoff/pending`` with these figures.

Probe, not a routing attempt: a global route of the strip's tree database with a capacity cut of 0.9 on M2 to M4 in the gcell row across the south wall (``set_global_routing_region_adjustment``) moved ``_07267_`` off M2 to M4 there, but the router's reported M3 and M4 resources became 35.8 M and 12.0 M against 0.48 M and 0.38 M without the cut, so its congestion figures were not usable and the cut was not taken into a route.

