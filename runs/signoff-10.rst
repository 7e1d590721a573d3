Sign-off run 10: ``make signoff`` on the clipping unit in the kept box's frame
===========================================================================

Commit b4286fb was cloned into an empty folder, its ``build/`` made a link to an empty folder, and ``make signoff`` started at 14:11:35 UTC. Its build inputs (``scripts/signoff.sh`` names them) are those of every later commit up to this record's, which change only sign-off configurations, checks and documents. Before the base's checks began, the clone was brought to commit 97d32c0, so that they read the ``[[retimed]]`` entries of run rtl-3; the running script and the build inputs did not change.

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
     - 14:11:35
     - 15:58:40
     - 107
     - done
   * - base_final (detailed route, fill, report, GDS)
     - 8
     - 15:58:40
     - 18:54:57
     - 176
     - done, 0 router markers
   * - strip_tree, beside base_final
     - 6
     - 15:58:40
     - 16:31:42
     - 33
     - done
   * - strip_global_route, beside base_final
     - 3
     - 16:31:42
     - 19:00:58
     - 149
     - stopped: not converging (below)
   * - base_eco
     - 12
     - 19:00:58
     - running when this was written
     -
     - repair done (below), route running

What the tools said
-------------------

::

   base placement repair   -153.4 ps -> +0.005 ps, 1,983 resizes, 65 buffers, 21 clones, 98 hold buffers (as run place-5)
   base tree repair        333 setup endpoints, -13.2 ps left at the 30 ps margin; 6,432 hold endpoints, 5,523 hold buffers
   base global route       0 overflow, 28.10% of the resources, 566,439 um
   base route repair       -88.4 ps setup and -34.9 ps hold before, -32.9 ps and -1.2 ps after, TNS -357.0 ps
                           (global-route RC, with the 5 ps margins); 277 buffers, 935 resizes, 188 hold buffers
   base detailed route     27,662, 5,237, 3,875, 129, 6 ... 0 markers, 2 h 42 min, peak 22.3 GB, 452,299 um
   base before the ECO     -46.2 ps setup, -6.5 ps hold, TNS -206.3 ps at SS with extracted parasitics, 32 slew misses
   base ECO repair         -46.2 -> +6.5 ps by the repair's own estimate (wire-load models, EST-0027), 101 resizes,
                           1 clone, 127 pin swaps; 62 resizes for hold (+10.0 ps); 3 clock nets split for slew
   strip tree repair       -24.1 ps setup left, 6,010 hold buffers
   strip global route      overflow not removed after two rounds of 30 congestion iterations

The placement repeats run place-5 to the last figure, though that run had twelve threads and this one eight. The tree does not: run cts-6 (twelve threads) needed 3,139 hold buffers and reached +5.0 ps after the global route's repair, where this run needed 5,523 and reached -32.9 ps. The worst paths after the base's route repair, at placement RC with the tree's latencies, lie in the clipping unit's corner sums (``u_vertex_b.value``, -24.5 ps) and multiplier parts (``u_unit1.high_product``, -14.6 ps), and in the sorter's walk bitmap (``pick_word``, -19.7 ps).

The strip's global route
------------------------

The strip's global route reported its congestion every five iterations. In its first round of 30 iterations the total overflow went 705, 885 and 1,319 at iterations 15, 20 and 25, and in its second, after it had taken the non-default rules off some clock nets, 949 and 783 at iterations 5 and 10, so it was not converging, and the stage was stopped at 19:00:58 to let the base's ECO start (the script starts it only once the strip's chain has ended). Nearly all overflow lies in 20 um squares between x = 80 and 120 um and y = 20 and 80 um, on nets of the suppressor's bounds macros, the decoder's walk data and the sorter's store data. That is the 19 um channel of the elbow between the suppressor's bounds macros (east edge at x = 94.23 um) and the sorter's list macros (west edge at x = 113.22 um), which the strip outline leaves in place while it takes 1,087.7 um2 of the free area. The strip's tree added 6,010 hold buffers to the placed netlist before the route.

Not done in this run: the strip's route, ECO, sign-off and views, and the pin-order comparison. The base's ECO route, its own checks, sign-off and views were still running when this record was written.

.. image:: signoff-10.png
   :width: 480

The routed base before its ECO.
