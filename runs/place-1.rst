Placement run 1: first full-size placement
==========================================

Commit: the RTL as of a74ef10 with ``CLIP_UNITS = 1`` (c66f2ee) and the clipping unit before its re-pipelining. Synthesis by ``flow/synth.tcl``, then floorplan, global placement, detailed placement and ``repair_timing`` at SS with 5% OCV and 30 ps of setup uncertainty, ``func`` mode, scan flip-flops already swapped in. Eight threads.

What the tools said
-------------------

::

   synthesis            78,804 cells, 24,514.3 um2 with macros
   die (size_die.tcl)   W = 217.08 um, scan-inserted cells 10,157.2 um2 = 49.9% of the free L
   after detailed place WNS -264.2 ps   TNS -75.5 ns
   after repair_timing  WNS -167.9 ps   TNS -45.6 ns   hold at SS +32.7 ps   92,004 cells
   Vt mix               LVT 33.3%  RVT 56.6%  SLVT 10.1%
   region density       northwest 59.3%  elbow 65.9%  southeast 65.2%   (limit 60%)

All 20 worst paths start and end inside ``gen_clip[0]``: the keep-test registers (``keep_high``, ``keep_low`` bits 31 to 41), the edge lanes' ``numerator_plus`` and the multipliers' ``first_*`` and ``second_*`` partial products. ``check_place.tcl`` and ``check_floorplan.tcl`` passed everything but the two densities, and ``signoff run --early`` on the detailed-placed database passed lock, placement, sdc, constrained and exceptions.

Diagnosis
---------

- The clipping unit held carry chains of 33 to 50 bits in one stage. Alone at SS it was already 67 ps short with ideal clocks.
- ABC mapped 57% of the cells to RVT, which is slower than LVT and gives timing repair more to undo.
- Only one clock gate existed, so every enabled register carried a feedback multiplexer, which costs area in the dense regions.
- Global placement aimed at a density of 0.58, and repair added about 10% of cell area, which pushed the elbow and the southeast arm past 60%.

Fix for the next run
--------------------

- The clipping unit was re-pipelined (28 cycles a pair, no add over 26 bits in a stage, narrowed widths).
- ABC maps logic to LVT alone; SLVT is left to timing repair.
- Yosys ``clockgate`` puts an ICG on every enable group of four or more flip-flops that has no reset, with its test enable on ``scan_en``.
- ``PLACE_DENSITY`` 0.55.
