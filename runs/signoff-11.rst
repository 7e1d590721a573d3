Sign-off run 11: ``make signoff`` with the restructured sums and the tree-step fixes
===================================================================================

Commit 8ace4a1 was cloned into an empty folder, its ``build/`` made a link to an empty folder, and ``make signoff`` started at 00:31:40 UTC. Its build inputs hold the clipping unit's carry-save sums and the sorter's one-hot pick word (run place-6), the tree step from the repaired placement with the scan inputs repaired for hold to 5 ps (runs cts-7 to cts-9), and the full route after the global route's repair (commit c8dcdf9).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Start (UTC)
     - End (UTC)
     - Minutes
     - Result
   * - base_global_route
     - 8
     - 00:31:40
     - 01:29:04
     - 57
     - done (107 minutes in signoff-10)
   * - base_final (detailed route, fill, report, GDS)
     - 8
     - 01:29:04
     - 02:58:13
     - 89
     - done, 0 router markers (176 minutes in signoff-10)
   * - base_eco
     - 12
     - 02:58:13
     - 04:05:05
     - 67
     - done, 0 router markers
   * - base_eco_route
     - 12
     - 04:05:05
     - running when this was written
     -
     - 1 net split for slew, 3 nets routed again
   * - strip_tree, beside base_final
     - 6
     - 01:29:04
     - 01:44:29
     - 15
     - done
   * - strip_global_route, beside base_final
     - 3
     - 01:44:29
     - 02:07:43
     - 23
     - done, no overflow

What the tools said
-------------------

::

   base placement repair   -180.2 ps on 270 endpoints -> +0.015 ps, 2,341 resizes, 128 buffers, 21 clones; 108 hold buffers
   base tree repair        +2.50 ps setup, +5.03 ps hold; 105 hold buffers, then 468 on scan inputs (5,523 in signoff-10)
   base global route       0 overflow, 27.0% of the resources
   base route repair       -40.05 ps setup and -26.45 ps hold before, -8.82 ps and +4.15 ps after the repair and the
                           full route, TNS -58.5 ps (global-route RC, 5 ps margins); 61 hold buffers; 63,388 cells
   base detailed route     24,899, 4,093, 3,678 ... 0 markers, 1 h 19 min, peak 22.1 GB
   base before the ECO     -108.89 ps setup, -3.61 ps hold, TNS -588.4 ps at SS with extracted parasitics, 14 setup
                           endpoints, 55 slew misses
   base ECO repair         -25.95 -> +6.4 ps by the repair's own estimate (wire-load models), 10 resizes;
                           14 buffers in 12 nets for slew
   base after the ECO      -17.07 ps setup (TNS -17.07 ps, one endpoint), +7.05 ps hold, 25 slew misses, all on one
                           net, at SS with extracted parasitics; 0 router markers after a full detailed route
   base routed ECO pass    that net split, 3 nets routed again (running when this was written)
   strip placement repair  93 hold buffers
   strip tree repair       +17.07 ps setup, +5.01 ps hold; 2 hold buffers, then 168 on scan inputs (6,010 in signoff-10)
   strip global route      0 overflow after 10 extra iterations, 29.4% of the resources
   strip route repair      -125.94 ps setup and -14.02 ps hold before, -2.36 ps and -8.93 ps after, TNS -7.5 ps;
                           61,417 cells

The base's worst endpoints after its global route are in the clipping unit (``m_high``, ``u_vertex_a.value``, ``high_product``, ``x_high``, from -8.8 to -0.4 ps at SS with global-route RC), with ``u_head_input.next_row[7]`` at -4.2 ps and the sorter's ``queue_above`` at -1.3 ps. The strip's are the sorter's fill bitmap (``group_any``, -2.4 ps), a list macro's write data (-2.0 ps) and the clipping unit's ``lane_base`` (-1.6 ps).

The routed base's setup misses with extracted parasitics lie almost all on the sorter's ``head_data`` register, the output of the candidate queue's read multiplexer: the worst (-108.9 ps) runs from ``queue_read_pointer[1]``, whose flip-flop drives 21.4 fF at a 211 ps slew into a buffer tree that reaches 250 loads, and its capture clock arrives 51 ps before the launch clock. After the global route the same endpoints read better than -1.3 ps, so the routed wires of that tree are far longer than the global route estimated. ``u_head_input.next_row[7]`` follows at -12.1 ps, and the clipping unit's worst path has +6.4 ps there (``high_product``).

Region densities after global route (``make density-report``, cell area over the free area):

.. list-table::
   :header-rows: 1

   * - Outline
     - northwest
     - elbow
     - southeast
   * - base
     - 70.8%
     - 74.2%
     - 65.9%
   * - strip
     - 67.6%
     - 78.5%
     - 75.0%

The strip's floorplan measures 54.3% of the free L (``scripts/check_layout.tcl``), and the committed strip feed points were written again on it unchanged.

.. image:: signoff-11-strip.png
   :width: 480

The strip outline after its global route.

.. image:: signoff-11.png
   :width: 480

The routed base before its ECO.

Not done by the time of this record: the end of the base's routed ECO pass, which does not repair setup, so the base keeps its -17.07 ps miss for another ECO round; the strip's route, both sign-offs, the own checks, the views and the pin-order comparison.
