Placement run 2: re-pipelined clipping unit, LVT mapping, clock gates
=====================================================================

Commit: the clipping unit of 82de138 with the synthesis and placement changes that run 1 called for (its record gives them). Same flow and settings otherwise, eight threads.

What the tools said
-------------------

::

   synthesis            55,132 cells, 22,030.4 um2 with macros (was 78,804)
   clock gates          90 (89 from Yosys clockgate, test enables on scan_en)
   die (size_die.tcl)   W = 201.96 um, scan-inserted cells 7,829.0 um2 (10,386 scan flops) = 50.2% of the free L
   after repair_timing  WNS -5.8 ps   TNS -36.6 ps   worst hold at SS +13.0 ps   55,739 cells
   Vt mix               LVT 98.9%  RVT 0.8%  SLVT 0.3%
   region density       northwest 63.3%  elbow 65.2%  southeast 63.6%   (limit 60%)

The 20 worst paths: 17 inside ``gen_clip[0]`` (the multipliers' ``first_high`` and ``first_low`` partial products and the lanes' ``magnitude_plus``), 3 inside ``u_box_decoder`` (the stage-8 products and ``s10_k_first``). The placed picture of this run was replaced by that of run place-3.

Diagnosis
---------

Placed timing is within 6 ps of the period at SS with scan flip-flops, clock gates, 5% OCV and 30 ps of uncertainty, inside the -45 ps bound. The remaining misses are the widest stage of each multiplier.

The three regions stay above 60%. Their logic adds up to 8,195 um2 over 12,709 um2 of rows outside the macros and their 1 um halos, 64.5% on average, so no placement can hold every region at 60% with this cell area in this outline. The flip-flops are about half of the scan-inserted cell area. The miss stands in ``signoff/pending`` as ``floorplan_density``.

Not run: clock tree, routing, the fast-corner hold report and the signoff timing checks.
