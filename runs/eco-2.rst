ECO run 2 and pass 4: repair with global-route parasitics
=========================================================

The ECO stage (``flow/eco.tcl``) ran on the routed base of pass 3 (variant eco3). Its session repaired what signoff-2 had left (setup -27.2 ps to +0.39 ps, hold -12.4 ps to +5.1 ps, 6 buffers for slew), and the legalisation with unchanged cells locked placed the 165 new and resized cells without moving a locked one (315 changed nets). The detailed router then met 847,096 markers in its first pass, because after the incremental global route every net has a guide and the router routed all of them again beside their kept wires. It was stopped. The stage now removes every signal wire after the incremental global route and routes from the updated guides, and it exits without change on a clean database.

Since the misses after routing were few and the estimate from global routing was within 5 ps of the routed figures, the repair moved into the main flow: ``flow/grt_repair.tcl`` repairs with global-route parasitics after global routing (margins 5 ps), and only the changed nets are routed again before the detailed router starts. Pass 4 reran the base from global routing with it (commit f52788c, eight threads)::

   worst slack max -31.65   worst slack min -12.72      (before the repair)
   [INFO RSZ-0038] Inserted 7 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   final | ... | 5.095 | ... setup       final | ... | 5.052 | ... hold

The router converged to zero violations in eight iterations. Run signoff-3 on that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (pass 3)
     - signoff-3 (pass 4)
   * - setup at SS, func
     - -27.2 ps, 8 endpoints
     - -6.1 ps, 5 endpoints (TNS -20.0 ps)
   * - hold at FF, func and shift
     - -12.4 ps, 17 endpoints
     - -7.2 ps, 4 endpoints
   * - setup in shift
     - -2.59 ns
     - met
   * - slew over 320 ps
     - 129 pins
     - 1 pin (324.3 ps)
   * - checks passed
     - 21
     - 26 (failing: slack and electrical open, record before --record)

A second ECO on pass 4 (variant eco4) was stopped in its detailed route, since it could not end before the session had to land; three runs at once had also filled the memory and cost the strip its router (runs/strip-2.rst). The last misses of the base stay in ``signoff/pending``.
