Strip run 5: density caps under the notch wall and in the southeast channel
===========================================================================

Run strip-5 took the base rebuilt from a clean build folder (``make final FLOW_VARIANT=base NUM_CORES=8 ROUTE_CORES=8`` of commit f4096ec, whose global route read -31.65 ps setup and -12.72 ps hold before its repair, as pass 4 did in runs/eco-2.rst) after its tree, through ``flow/strip_floorplan.tcl`` with two new caps for global placement, and the flow's place and tree stages on six threads and global route on three. The caps answered the two kinds of router markers of strip-2 and strip-4 (runs/strip-4.rst):

- the eight rows under the notch's south wall (2.16 um), from the strip wall at x = 90.45 um to the die's east edge, at 40%;
- the channel north of the list macros and ``u_store_b0_m0``, x = 114.30 to 139.92 um, y = 86.16 to 99.09 um, at 50%.

Placed region densities (``make density-report FLOW_VARIANT=strip LAYOUT_STAGE=3_place``): northwest 56.9%, elbow 70.7%, southeast 58.3%. Setup after the tree +22.77 ps, hold +15.00 ps (the tree step's report).

Global routing did not converge. Its final report after 30 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              346507        164290           47.41%             1 /  0 /  1
   M4              377059        142656           37.83%             1 /  0 / 10
   M6              481045        140499           29.21%             1 /  0 /  1
   Total          2656273        901507           33.94%             3 /  0 / 12
   [ERROR GRT-0116] Global routing finished with congestion.

The last two congested edges are horizontal, at (133.4, 94.1) and (136.2, 94.1) um, inside the capped channel. The channel is the corridor between the macros' north edges (85.1 and 86.2 um) and the notch wall (101.25 um) that carries the east-west wiring between the macros and the elbow. Capping it moved the cells that serve the macros' pins away from them, so more wires cross it. The channel cap is therefore dropped. The wall band stays, narrowed to where the shorts were (x = 90.45 um to the list macros' east edge at 122.66 um), for run strip-6.
