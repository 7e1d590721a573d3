Strip run 1: the strip outline on the base of pass 2
====================================================

The first strip run took the base's database after the tree (pass 2, ``4_cts.odb``) through ``flow/strip_floorplan.tcl`` and the flow's place, tree and global route stages on four threads (flow of commit 6f7279c with the strip scripts of db53019). The floorplan script checks that no macro reaches the strip, removes the tree's dummy loads (666) and every buffer (14,494), which puts the 27 macro clock pins back on their clocks, unplaces the cells, cuts the rows at the new wall at x = 90.45 um, moves the notch blockages, the four ``vox_`` pins and the channel caps, and builds taps and the grid again. The chains keep the base's final order, because the strip's flow runs neither stitching step.

The strip is 10.8 um wide (doc/specification.rst, Floorplan). A try at 13.5 um stopped as it must::

   macro u_row_buffers.u_heat_s2_h0.u_macro reaches x = 90.125 um, past the strip wall at 87.750 um

.. list-table::
   :header-rows: 1

   * - Figure
     - base, pass 2
     - strip-1
   * - region densities placed (northwest, elbow, southeast)
     - 57.4%, 63.5%, 57.5%
     - 54.0%, 68.8%, 62.8%
   * - region densities after the tree
     - not measured
     - 64.2%, 79.0%, 75.7%
   * - setup, hold after the tree (placement parasitics)
     - +0.06, -22.7 ps
     - +24.5, +15.0 ps
   * - hold buffers
     - 9,132
     - 4,610
   * - global route overflow
     - 0
     - 376 (GRT-0116)

Global routing failed after about an hour::

   M2 40, M3 78, M4 84, M5 64, M6 79, M7 31 (total overflow 376)

All but five of the overflow lies at x, y < 20 um, where the cells filled 97% of the rows: the kept-box port registers and their hold buffers (503, against 251 in the base) gather behind the ``m_box_`` pins. The strip pushes logic out of the northwest arm into the elbow, and the corner takes it. The fix caps global placement at 60% in the corner's 21.6 um square for the strip (``flow/strip_floorplan.tcl``, commit db53019). Sign-off's ``[frozen]`` check passed logic and pins on the floorplan, placed and tree databases, and failed pin order (see runs/strip-2.rst).
