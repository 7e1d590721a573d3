Tree and global route 6: the clipping unit in the kept box's frame
==================================================================

Commit: 6e4bcc7, on run place-5's placed database. Clock tree with the project's hooks (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, the scan restitch of commit 8f35e0a) and global route with its repair, twelve threads. The ORFS steps were called by name (``do-4_1_cts do-4_cts do-5_1_grt``), because a later edit of the RTL in the working tree would otherwise have made them synthesise again. The routed stages were not run.

What the tools said
-------------------

::

   tree repair (setup margin 30 ps)   -170.0 ps on 331 endpoints -> +8.6 ps against the margin, 45 endpoints left inside it
                                      4,697 resizes (4,180 Vt swaps), 672 buffers, 35 clones
   tree repair (hold margin 15 ps)    6,458 endpoints, worst -74.0 ps -> +15.0 ps with 3,139 hold buffers (+1.8% area); 25 minutes in all
   global route                       0 overflow, 27.97% of the resources, 566,049 um of wire
   global route repair (margin 5 ps)  +5.0 ps setup, +5.1 ps hold, 67,719 cells
   STA, flow SDC, global-route RC     WNS -3.3 ps (one endpoint), worst hold at SS +25.3 ps

The tree's repair starts from the clipping unit's multiplier parts, which also held the worst paths before the placement repair (run place-5). It needed many more hold buffers than setup moves: most of the hold endpoints are macro write data and scan inputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - cts-6 (global route)
   * - WNS at SS (ps)
     - -4.6 (placement RC)
     - -3.3 (global-route RC)
   * - worst hold at SS (ps)
     - +17.0
     - +25.3
   * - cells
     - 58,366
     - 67,719
   * - overflow
     - not routed
     - 0

Not checked: hold at FF, detailed routing, extraction and every sign-off check. By the rule of the flow, detailed routing may start from here, since global routing has no overflow and timing is nearly met.

The strip's floorplan was then made from this database (``make strip-floorplan``): the strip is 10.80 um wide with its west wall at x = 89.91 um, and ``scripts/check_layout.tcl`` on that floorplan passes with the strip at least ``W/20`` (10.071 um) and the scan-inserted netlist at 54.2% of the free L with the strip. ``signoff/feed_points-strip.toml`` was written from it (135 feed points for VDD, 127 for VSS).
