Strip run 3: the margin of the repair at global route
=====================================================

Pass 4 of the base was repaired at global route with margins of 5 ps and then lost 11.2 ps of setup (+5.1 to -6.1 ps at SS) and 12.2 ps of hold (+5.05 to -7.2 ps at FF) to detailed routing and extraction (runs/eco-2.rst). Run strip-3 tried that loss as the margin of the strip's repair at global route, so that the strip might route without an ECO. It reran the strip's global route from its tree database (the same ``4_cts.odb`` as strip-2, on the base of pass 4, whose tree database is pass 3's) with ``GRT_REPAIR_MARGIN = 15`` on three threads, beside the base's ECO run eco-3.

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - margin 5 ps (strip-2, and its repeat in strip-3)
     - margin 15 ps (strip-3)
   * - overflow
     - 0 (29.96% of the resources)
     - 0 (29.96%)
   * - before the repair: setup at SS, hold at FF
     - -77.0 ps, -9.8 ps
     - -77.0 ps, -9.8 ps
   * - setup endpoints repaired, result in the repair's own view
     - 40, +5.4 ps (17 buffers, 87 resized)
     - 72, +15.1 ps (109 buffers, 189 resized)
   * - hold endpoints found, cells placed after hold repair
     - 57 (51 hold buffers)
     - 494 (161 more cells than after setup repair)
   * - after the repair, legalisation and incremental global route
     - **-0.18 ps** setup, +5.05 ps hold
     - **-80.9 ps** setup (TNS -928 ps), +5.14 ps hold
   * - step time
     - 17 min
     - 29 min

The worst path of the 15 ps run, read from the database after global route (one-corner timing at SS)::

   u_candidate_sorter.write_score[0] ... place25208/Y (BUFx2)  33.7 fF  slew 168.9  wire +98.4 ps
   ... _73875_/Y (OA21x2) -> hold28989 (HB2xp67) 137.1 ps -> u_list_b1.u_macro/wd_in[12]
   -80.9 ps (VIOLATED)

Thirty of the worst endpoints were the sorter's macro write data and addresses. Hold repair at 15 ps put delay cells on paths whose setup slack it had just raised, and a placement buffer's net was stretched by the legalisation that followed; the repair's own view had not seen either. The margin went back to 5 ps for both outlines (``GRT_REPAIR_MARGIN`` in ``flow/config.mk``, reasons in ``flow/grt_repair.tcl``), and the strip's global route was run again at 5 ps. That repeat gave the figures of strip-2 to the last digit (-0.18 ps, +5.05 ps, 51 hold buffers), so the step repeats at a fixed thread count. The strip then went on to detailed routing from that database, with the last misses left for the ECO stage, as for the base.

Sign-off 1.6d's ``[frozen]`` check was tried again on the strip's tree database (``--only frozen``, a copy of the strip's configuration pointing at ``4_cts.odb``): logic and pins pass, and pin order fails on the same three kept pins as before, whose neighbour along the edge is now a ``vox_`` pin::

   fail pin_order: 3 changes: s_head_tdata[105] (was left edge after s_head_tdata[104], is left edge after vox_sync_req), ...

The ``tool:`` row stays in ``signoff/pending``.
