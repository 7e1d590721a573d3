Strip run 6: the wall band alone
================================

Run strip-6 took the same base tree database as strip-5 through ``flow/strip_floorplan.tcl`` with only the wall band of strip-5 (the eight rows under the notch's south wall, x = 90.45 to 122.66 um, capped at 40% for global placement), and the flow's place, tree and global route stages on six threads.

Global routing converged with no overflow (31.04% of the resources). The repair at global route then read, at SS for setup and FF for hold, with global-route parasitics::

   before the repair                          worst slack max -107.83   worst slack min -40.52
   repair's own view after setup and hold     +5.12 (setup), +5.04 (hold); 57 + 39 buffers, 53 resized, 17 hold buffers
   after legalisation and incremental route   worst slack max -73.94    worst slack min 2.61   tns max -327.24

Strip-2 and the repeat of strip-3 on the same tree database without the band read -77.0 and -9.8 ps before the repair and -0.18 and +5.05 ps after it. The region densities after global route (``make density-report FLOW_VARIANT=strip LAYOUT_STAGE=5_1_grt``) were 66.5%, 79.6% and 75.2% (strip-2: 65.7%, 78.7%, 75.8%).

The worst path read from the database after global route (one corner, SS, placement parasitics, which gave -53.6 ps) starts at the port ``s_head_tvalid`` and ends at ``u_head_input.next_row[7]``: a hold buffer on the port (43.8 ps), six levels of OR3, and a second hold buffer (HB2xp67, 67.0 ps) in the middle of the chain; the capturing register's clock arrives 404.9 ps after the edge, 104.7 ps before the 509.6 ps of the port budget's reference. Slews and wires on the path are small, so the loss is the tree's early arrival at that register and the delay cells of the hold repair, not routing.

The band changed the tree and the hold picture far more than the routing picture, and setup after global route was 74 ps short, against the rule that detailed routing starts only with timing nearly met. The band is therefore not used. The strip goes on from its configuration of strip-2 (run strip-7), whose global route is known to be met within 0.2 ps, and its router's markers stay listed.
