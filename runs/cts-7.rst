Tree runs 7 to 9 and strip run 9: where the hold buffers came from
==================================================================

Run signoff-10 built its tree with 5,523 hold buffers where run cts-6 had needed 3,139, and the strip's tree added 6,010 more before a global route that did not converge. These runs find the two causes. All of them take the base through synthesis and placement with the build inputs of commit d268440 (the RTL of 6e4bcc7) and differ only in the tree step.

- cts-7: the tree step as in signoff-10, but on twelve threads in place of eight.
- cts-8: as cts-7, on four threads, with the scan inputs repaired for hold to 5 ps after the other endpoints (commit 0734def, ``flow/cts_post.tcl``).
- cts-9: as cts-7, on four threads, from the repaired placement (``3_6_place_repair_timing.odb`` copied to ``3_place.odb``), with the flow margins of d268440.
- strip-9: the strip outline from cts-8's tree database, with both changes of 0734def, four threads.

Causes
------

The flow's tree step reads ``3_place.odb``, which ORFS copies from detailed placement. The placement repair writes ``3_6_place_repair_timing.odb``, which nothing read, so the tree's repair started from the unrepaired netlist (-226.1 ps after the tree in cts-7). Run cts-6 had been started by hand from the repaired database, and cts-9 repeats its figures. The thread count is not the cause: cts-7 on twelve threads gave signoff-10's 5,523 hold buffers and -32.85 ps after the global route's repair to the last figure.

Of the scan steps in cts-7's tree database, 3,728 of 10,216 took one hold buffer. Their launch and capture clocks arrive within 0.5 ps of each other (median 0.0 ps, 10th to 90th percentile) because the restitch puts neighbours on one leaf net on each step, and the common path removes the derate. Of the 6,281 unbuffered steps between two scan flops, 4,227 stand at 14 to 20 ps of hold slack at FF with the SDC's 10 ps uncertainty, just above the flow's 15 ps hold margin, and the buffered steps are their neighbours just below it. Those steps' wires are a few microns long, so routing barely moves them, and the margin meant for functional paths bought about 3,700 buffers and their nets. Of the other hold buffers, about 310 end at macro inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-7
     - cts-8
     - cts-9
     - strip-9
   * - tree repair start (WNS, ps, placement RC)
     - -226.1
     - -226.1
     - -104.5
     - not read
   * - tree repair end (WNS, ps, against the 30 ps margin)
     - -13.2
     - -13.2
     - +5.1
     - -23.3
   * - hold buffers of the tree step
     - 5,523
     - 2,291 + 501 (scan inputs)
     - 3,180
     - 2,589 + 844 (scan inputs)
   * - global route overflow
     - 0
     - 0
     - 0
     - 0, after extra iterations
   * - WNS after the global route's repair (ps, global-route RC)
     - -32.85
     - -45.49
     - +1.93
     - -52.85
   * - worst hold after that repair (ps)
     - -1.15
     - +4.18
     - -4.23
     - +3.65
   * - cells after global route
     - 68,162
     - 65,460
     - 67,140
     - 61,771

The strip's global route now converges, where signoff-10's went from 705 to 1,319 overflow in the elbow's channel. With half the hold buffers, its resources are 28.14% used. Its worst paths after the repair are the east row buffer's address (``u_regr_s2_h0`` ``addr_in[6]``, -52.8 ps) and the clipping unit's multiplier parts (``high_product``, -45.6 ps), which the carry-save sum of commit fff074c shortens.

The first try of cts-9 met timing at the global route's repair (+5.1 ps setup, +5.0 ps hold at its 5 ps margin) and then stopped with GRT-0116, because routing only the repaired nets again left overflow that the first route had needed three extra iterations to remove. The repair hook now routes every net again after the repair (commit c8dcdf9, ``flow/grt_repair.tcl``), and the figures above are from that second try on the same tree database: no overflow, and the reroute moved setup to +1.93 ps and hold to -4.23 ps.

Not run: the tree and global route of both changes together on the base (the next ``make signoff`` runs them), detailed routing, and every check after it.
