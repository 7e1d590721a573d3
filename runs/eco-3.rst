ECO run 3: the first ECO to reach its end, and why its database was set aside
=============================================================================

Run eco-3 was ``make -f flow/flow.mk eco NUM_CORES=12`` on the routed base of pass 4 (the layout of signoff-3 and signoff-4), with the strip's global route (run strip-3) beside it on three threads, at the ECO margins of 10 ps for setup and hold. It was the first ECO to run to its end: repair, legalisation, incremental global route, a detailed route of every signal net from the updated guides, fill, the final report and the GDS, in 52 minutes.

What the session did, from its log::

   before the ECO: worst slack max -6.09   worst slack min -7.18   tns max -20.04   slew misses 1
   input buffer added on ...                             (98 ports)
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.         (repair_design)
   [INFO RSZ-0094] Found 10 endpoints with setup violations.     final WNS +10.9 ps
   [INFO RSZ-0046] Found 111 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 111 hold buffers.
   cells new or resized: 216, locked: 65702     max displacement 15.1 um
   nets changed by the ECO: 424
   [INFO DRT-0199]   Number of violations = 0.     (45 min 51 s on 12 threads, peak 26.0 GB)
   after the ECO: worst slack max -19.00   worst slack min 5.96

A sign-off run on the result (signoff 1.6d, not recorded, stopped once these were read) showed four faults, each with its cause found:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Change in ``flow/eco.tcl``
   * - setup -19.0 ps at SS on one endpoint, ``u_candidate_sorter.u_list_b1.u_macro/wd_in[4]``, behind two HB4xp67 cells (138.9 and 194.4 ps)
     - The ECO had freed HB3 and HB4 as well as HB1 and HB2; all 111 hold buffers were HB4xp67, and two of them landed on a path whose setup slack the repair had counted before routing
     - the same delay cells as the main flow, HB1xp67 and HB2xp67
   * - 190 nets without parasitics (parasitics check), and the power and IR checks could not run: ``net eco_port_buffer_s_head_tdata\[9\] not found``
     - The port buffers and nets were named after the port, brackets included; ``write_spef`` escapes a bracket that the name in the database does not, so the SPEF names no existing net
     - names with the brackets replaced; and a port none of whose sinks is a buffer or a hold buffer gets a port buffer only. The 98 ports of pass 4 all drive hold buffers already, which sign-off counts as port buffers (signoff-3 passed them)
   * - routing check: 14,215 M2, 902 M3 and 570 M4 min-area markers, 720 to 5,160 corner-spacing markers per layer, where the router had reported 0
     - The session extracted parasitics after the detailed route and only then wrote the database. ``extract_parasitics`` rewrites every wire in order and drops the router's patch rectangles: pass 4's routed database has 106,844 patch rectangles in its DEF, and the same database, extracted in a session of its own and written again, has none
     - the database is written before the extraction
   * - LVS, gds/wires: 9 wire ends of the database missing from the GDS, each 6 nm long, at scan flip-flop pins
     - The same rewrite joined a short end segment (for example ``( 80940 * ) ( 80937 * 0 )`` on M2) so that the database draws the wire to x = 80.931 um and the GDS writer to x = 80.937 um. Pass 4's DEF has no such end, eco-3's has 9
     - as above

The clock, crossing, equivalence, bench, coverage, gate simulation, timing-constraint and macro checks passed on the eco-3 database; the electrical check passed as well, so its pending row has nothing left to hold. The eco-3 database is kept as the variant ``eco5`` of the build folder and is not used. The base was restored to pass 4, and the ECO was run again with the changes above (runs/eco-4.rst).
