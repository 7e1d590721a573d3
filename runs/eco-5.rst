ECO run 5: keeping the untouched wires, stopped by DRT-1231
===========================================================

Run eco-5 tried the ECO in two sessions on pass 4 (variant ``eco7`` of the build folder, 12 threads): the first extracted the routed database and wrote only the SPEF, the second loaded the database untouched, read the SPEF, called ``set_dont_use`` with the flow's list before freeing HB1 and HB2, repaired, legalised, and removed only some nets' wires before the detailed router (commits 4851ffe and 800945c). In all three starts the repair was the same: 21 cells resized (4 up, 17 to another threshold voltage), 114 hold buffers, 136 cells new or resized, legalised with no failure.

.. list-table::
   :header-rows: 1

   * - Start
     - Wires removed before the router
     - Router
   * - 1
     - the changed nets only; 0 had wires left after the incremental global route
     - 1,010 markers at 90% of the first pass, then ``[ERROR DRT-1231] Pin u_candidate_sorter.u_walk_bitmap.bits\[104\]$_SDFF_PN0_/SI does not have access point``
   * - 2
     - every net of every cell within 2 um of a new, resized or moved cell: 11,812 of 12,245 nets
     - 10,575 markers at 90% of the first pass, then the same DRT-1231
   * - 3
     - as 2 (12,065 wires), and one site of placement padding on each side of the 136 new or resized cells
     - the same DRT-1231

The error names the same pin in every start, whatever wires are left around it and whatever sits beside it, and runs eco-3 and eco-4 (every signal net routed again, from the same tree and placement but other hold buffers) routed that pin. Its cause was not found within this session: neither the old wires nor an abutting new cell explains it on the evidence of starts 2 and 3. Each start cost about 25 minutes.

The ECO stage was then set back to the form of eco-4 (one session, every signal wire routed again, database written before extraction, bracket-free names, port buffers only where no buffer drives the port), with the one fix of ``set_dont_use`` so that the repair takes only HB1 and HB2 for hold. That is run eco-6.
