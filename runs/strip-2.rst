Strip run 2: the strip outline on the base of pass 3
====================================================

The second strip run took the base of pass 3 after the tree through the strip floorplan (commit db53019, with the southwest corner capped at 60% for global placement) and the flow to detailed routing, on six threads, with the repair at global route of commit f52788c.

.. list-table::
   :header-rows: 1

   * - Figure
     - strip-1
     - strip-2
   * - global route overflow
     - 376 (GRT-0116)
     - 0 (30.0% of the resources)
   * - setup at SS, hold at FF, global-route parasitics, before the repair there
     - not reached
     - -77.0 ps (TNS -552 ps), -9.8 ps
   * - after the repair at global route
     - not reached
     - -0.18 ps, +5.05 ps
   * - region densities after global route (northwest, elbow, southeast)
     - not reached
     - 65.7%, 78.7%, 75.8%
   * - scan-inserted netlist over the strip's free L
     - 53.6% (pass 2 netlist)
     - 54.1%

The router went from 34,365 violations to 10 in its first iterations and then held at 10 for four iterations, while the base's ECO session and a sign-off run ran beside it. After 1 hour 51 minutes the router was killed by signal 9 when the three runs together filled the machine's memory (its own peak 22.2 GB)::

   [INFO DRT-0199]   Number of violations = 10.
   Command terminated by signal 9

So the strip has no routed database and no sign-off run. The router was started again alone from the same global route on 14 threads, and that run did not end within the session. Sign-off's ``[frozen]`` check, run alone on the strip's floorplan, placed and tree databases before, passed logic and pins and failed pin order, which is a fault of the check on an L-shaped block (``signoff/pending``, row ``quay_nms-strip:frozen:pin_order``).
