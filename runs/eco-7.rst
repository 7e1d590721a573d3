Pass 5, ECO run 7 and sign-off run 7: the base rebuilt from an empty build folder, signed off
=============================================================================================

The build folder was empty at the start of this run (a new machine), so the base was rebuilt from committed files alone, one stage at a time as ``make signoff`` runs them:

- pass 5: ``make final FLOW_VARIANT=base NUM_CORES=8 ROUTE_CORES=8`` at commit f4096ec, synthesis to GDS in 112 minutes (6,720 s by the flow's own table). Synthesis gave 56,185 cells, and global route read -31.65 ps of setup and -12.72 ps of hold before its repair, +3.50 and +3.87 ps after it. The ECO below read the routed database exactly as eco-3 read pass 4 (-6.09, -7.18, TNS -20.04 ps, one slew miss), so pass 5 reproduces pass 4.
- eco-7: ``make eco FLOW_VARIANT=base NUM_CORES=12`` with the ECO stage of commit f450128 (``repair_design -slew_margin 10 -cap_margin 10``, against the 19 slew pins of signoff-6). It found 14 nets within the margin (19 buffers, 5 resized), 10 setup endpoints (21 resized: 4 up, 17 to another threshold voltage) and 113 hold endpoints (114 hold buffers); 157 cells new or resized, 269 changed nets, legalised with no failure. The router went 27,038, 4,602, 3,849, 201, 3, 0 markers. In the session after the ECO::

     worst slack max 3.82
     worst slack min 5.78
     tns max 0.00
     slew misses 0, capacitance misses 0

- signoff-7: ``signoff run signoff/quay_nms.toml -j 4 --record`` (signoff 1.6d, commit 8e99f97), beside the strip's router, after the electrical row was taken out of ``signoff/pending``::

     SIGNOFF PASS quay_nms-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (eco-6)
     - signoff-7 (eco-7)
   * - setup at SS, func
     - +6.2 ps
     - +3.8 ps
   * - hold at FF / SS
     - +6.0 / +29.5 ps
     - +5.8 / +29.4 ps
   * - shift setup at SS
     - +412.6 ps
     - +413.6 ps
   * - worst slew (limit 320 ps)
     - 324.9 ps at FF, 19 pins over
     - 291.5 ps at SS (``hold13056/Y``), 269.7 ps at FF, none over
   * - clock skew, port window (SS), clock slew (TT)
     - 88.2, 30.1, 51.3 ps
     - 89.3, 31.6, 55.5 ps
   * - IR drop, power
     - 2.32%, 144.7 mW
     - 2.32%, 144.7 mW
   * - placed cells, cell area
     - 65,823, 9,538.7 um2
     - 65,839, 9,540.1 um2
   * - verdict
     - SIGNOFF FAIL
     - **SIGNOFF PASS**

The own checks pass on this layout (``make -k check-layout clock-tree-report check-feed-points density-report scan-shift FLOW_VARIANT=base``): layout and notch, feed points, the flush of all 8 chains (2,994 shifts each, no mismatch), and the clock-tree report (macros +26.0 ps after the registers' mean at SS, from -2.7 to +50.5 ps, against the intended -40 to 0 ps; port registers within +19.7 ps). The routed region densities are 68.9%, 72.9% and 67.0%, above the plan's 60% (``signoff/pending``, DR-6). The layout picture is ``runs/signoff-7.png``.
