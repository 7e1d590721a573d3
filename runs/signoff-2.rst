Pass 3 and run signoff-2: the base rebuilt with the closure fixes
=================================================================

Pass 3 rebuilt the base from synthesis to GDS with the RTL and flow of commit 84a2aeb (make final, eight threads, the router on 14). It took 69 minutes, 45 of them in detailed routing. The sign-off run signoff-2 then ran on its final database and GDS (configuration of commit db53019, eleven threads). What changed against pass 2, each at its cause:

- The sorter looks up both bitmap indices in parallel (runs/loss-1.rst), which added 735 cells (56,185 after synthesis).
- The clock gates are clustered in pairs within 30 um, and early gated branches get buffers ahead of the gate (runs/cts-5.rst). Slow clock nets are split once. A repeated search had split the same sinks again (10, 19, 38 and 73 nets in four searches), because the timer in the flow's session kept their old slews, and each split added a level.
- The macro clock buffers hang one level above the leaves, at most two on one net. In pass 2 nine hung on one net two levels up.
- repair_design builds the scan_en tree after the tree. The chains keep their scan_in port buffers through restitching.
- Repair margins come from the measured loss: 30 ps for setup with half of the failing endpoints repaired, and 15 ps for hold. Only HB1xp67 and HB2xp67 are freed for hold repair, which now inserted 3,853 hold buffers (+1.9% area) where pass 2 had 9,088 HB4xp67.
- Placement is routability-driven, and the router runs until it converges.

The router converged in five iterations::

   [INFO DRT-0199]   Number of violations = 26909.
   [INFO DRT-0199]   Number of violations = 4581.
   [INFO DRT-0199]   Number of violations = 3968.
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

In pass 2, 150 of the router's 259 markers had been on scan_en, which was then a single net of 10,475 pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (pass 2)
     - signoff-2 (pass 3)
   * - setup at SS, func
     - -80.9 ps, 162 endpoints
     - -27.2 ps, 8 endpoints (TNS -93.1 ps)
   * - hold at FF, func
     - -28.0 ps, 34 endpoints
     - -12.4 ps, 17 endpoints
   * - setup in shift
     - -2.54 ns
     - -2.59 ns, on the voxelizer ports (see below)
   * - clock skew, clk_core (SS)
     - 160 ps
     - 82.7 ps
   * - port registers from the mean arrival
     - 46.9 ps (limit 45.5)
     - 32.2 ps
   * - worst clock slew at a register
     - 106 ps, 28 pins over 60 ps
     - 54.2 ps
   * - router markers, LVS shorts, DRC markers
     - 167, 11, 1
     - 0, 0, 0 (DRC in 89 of 441 windows)
   * - slew over 320 ps
     - 10,557 pins (scan_en)
     - 129 pins (behind ``hold12942``, an HB2xp67 on a long net)
   * - cells placed, cell area, utilisation of the free L
     - 67,079, 9,777 um2, 62.0%
     - 65,600, 9,522 um2, 61.5%
   * - routed region density (northwest, elbow, southeast)
     - 72.0%, 73.5%, 70.3%
     - 68.8%, 72.8%, 66.7%
   * - power, IR drop
     - 144.1 mW, 2.31%
     - 144.7 mW, 2.32%

Routing, LVS, DRC and clocks now pass, as do gatesim, equiv, power, IR, coverage and mutants. The global route had no overflow (27.2% of the resources). At global route, setup stood at -31.7 ps at SS and hold at -12.7 ps at FF (8 and 17 endpoints), so the router started within the planned margin of about 20 ps on all but the worst two endpoints.

What is left and where it goes:

- The shift-mode misses were not scan_en. constraints/shift.sdc gave the voxelizer ports the 3 ns shift budget, and the 900 ps bounds of crossings.sdc count that external delay too. The ports now get zero delay in shift, as in func (commit db53019).
- The rtl check failed on ``u_box_decoder.box_area[25]``, reached by ``s10_k_second[23]``, which synthesis merges with bit 22 (the sign of a product that fits 23 bits). It is listed under ``[[retimed]]`` with that reason.
- Setup, hold and the 129 slew pins go to the ECO stage (runs/eco-2.rst). The worst setup endpoint is still ``evict_was_set``, now from ``read_score`` through the parallel lookup (-27.2 ps), and most hold misses are inputs of one store macro, ``u_store_b1_m0``.
- The record check fails because the figures differ from runs/signoff.csv, which the final run rewrites.
