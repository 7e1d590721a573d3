Release run 2: ``make signoff`` on a clean checkout of commit 14a92fc
=====================================================================

Commit 14a92fc was cloned into an empty folder, its ``build/`` made a link to an empty folder, and ``make signoff`` started alone on the machine at 19:24:44 UTC. It is the first clean-checkout run with the routed ECO pass (``make eco-route``). The machine ran about an eighth slower than in release-1: the base's detailed route took 83 minutes against 73.

The stamps of ``scripts/signoff.sh`` (``build/signoff_logs/``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Start (UTC)
     - End (UTC)
     - Minutes
   * - base_global_route
     - 8
     - 19:24:44
     - 19:51:49
     - 27
   * - base_final (detailed route, fill, report, GDS)
     - 8
     - 19:51:49
     - 21:15:19
     - 84
   * - strip_tree (strip floorplan, placement, tree), beside base_final
     - 6
     - 19:51:49
     - 20:04:10
     - 12
   * - strip_global_route, beside base_final
     - 3
     - 20:04:10
     - 20:23:18
     - 19
   * - base_eco
     - 12
     - 21:15:19
     - 22:17:50
     - 63
   * - base_eco_route
     - 12
     - 22:17:50
     - 22:19:33
     - 2
   * - base own checks, signoff-9 (``-j 4``), base views, four-state reset check, bad inputs, beside strip_final
     - 4 to 8
     - 22:19:33
     - 23:05:12
     - 46
   * - strip_final (detailed route, fill, report, GDS)
     - 12
     - 22:19:33
     - 23:43:20
     - 84
   * - strip_eco
     - 12
     - 23:43:20
     - 01:20:21
     - 97
   * - strip_eco_route, stopped during its extraction
     - 12
     - 01:20:21
     - 01:21
     - 1

Base: run signoff-9
-------------------

Every build figure of the base came out as in release-1: global route -31.65 ps setup and -12.72 ps hold before its repair and +3.50 and +3.87 ps after it; the detailed route 26,743, 4,642 markers and on to 0; the ECO's router 27,038, 4,602, 3,849 markers and on to 0, with +3.82 ps setup and +5.78 ps hold after it. The routed ECO pass then found nothing to repair and kept the database (``eco-route: nothing to repair, the routed database is kept``).

``signoff run signoff/quay_nms.toml -j 4 --record`` (signoff 1.6d), beside the strip's router, ended::

   SIGNOFF PASS quay_nms-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_decide_cycles=24459 bench_input_stall_cycles=0 synth_cells=56162 die_area_um2=41006
   core_area_um2=40136 cell_area_um2=9540.1 wire_length_um=4.4184e+05 power_mw=144.69 period_ns=0.909
   setup_slack_ns=0.003824 hold_slack_ns=0.005781 timed_endpoints=45180 exceptions=13 excepted_endpoints=524
   max_delays_ns=0.9

Its figures equal those of signoff-7 and signoff-8 to the last digit, so ``runs/signoff.csv`` did not change. The three mutants that survive are the three of the first draw that doc/verification.rst argues.

The own checks passed with release-1's figures: ``check-layout`` (9,540.1 um2 of cells over the free L, 60.5%), ``clock-tree-report`` (port registers within +19.7 ps of the registers' mean at SS, macros +26.0 ps after it), ``check-feed-points``, ``density-report`` (northwest 68.9%, elbow 72.9%, southeast 67.0%, open in ``signoff/pending``) and ``scan-shift`` (8 chains, 2,994 shifts each, no mismatch). ``make views VARIANT=base`` gave the clock-to-output, setup and hold figures of doc/integration.rst, "Views", and mean clock arrivals of 351.0 ps (``clk_core``) and 77.8 ps (``clk_sys``) at SS. The four-state reset check passed, and ``make check-bad-inputs`` ended "every bad input failed and every good input passed".

Strip
-----

The strip's tree and global route repeated release-1 (-76.96 ps setup and -9.83 ps hold before the repair, -0.18 and +5.05 ps after it), and so did its detailed route (34,365, 8,098, 6,640, 391, 47, 19, 19, 10 markers, then 10 up to its twelfth iteration). ``strip_final`` ran from 22:19:33 to 23:43:20 (84 minutes, 12 threads), and ``strip_eco`` from 23:43:20 to 01:20:21 (97 minutes, 12 threads).

The ECO repeated release-1's: -11.29 ps setup at SS and -2.86 ps hold at FF before it, the same four clock leaf nets split, 126 cells new or resized, 309 nets changed, its reroute 34,884, 7,965, 6,663, 524, 92, 41, 39, 39, 19 markers and 19 to its twelfth iteration, and after it +2.53 ps setup, +8.83 ps hold and 40 slew misses. Its ``6_1_fill.odb`` has the SHA-256 ``5a062fb0…a86a7``, the same as the copy of release-1's strip database that run strip-8 started from, so the two runs gave the same strip database byte for byte up to the routed ECO pass.

The run was stopped at 01:21, as ``strip_eco_route`` began its extraction, before that stage wrote anything. Still to run in the same build folder, with the commands of ``scripts/signoff.sh`` at 14a92fc: ``make eco-route FLOW_VARIANT=strip NUM_CORES=12``, the strip's own checks, ``signoff run signoff/quay_nms-strip.toml -j 12 --record``, ``make views VARIANT=strip`` and ``make check-pin-order``, about 75 minutes at this run's pace. The routed ECO pass at f918834, whose scripts are those of 14a92fc, turned a fresh copy of the same database into the one that signoff-strip-3 signed off, byte for byte (``runs/strip-8.rst``), but this run has not yet shown it.

The resume stage of ``scripts/signoff.sh`` (``make signoff-resume``, commit adf2bf2) came after 14a92fc, so this run has no stage markers and cannot use it.

Open
----

- The strip's routed ECO pass, sign-off, own checks, views and the pin-order comparison of this run have not run.
- No release is made from this run until they have.
