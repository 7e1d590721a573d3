Placement run 3: port registers off the clock gates
===================================================

Commit: 501dc0e. Run place-2 had let Yosys ``clockgate`` gate the ``s_head`` port register and the ``m_box`` output register, which the plan keeps on the free-running clock (DR-8). ``clockgate`` gates nothing when it is given a partial selection, so the synthesis script now turns the enables of those 251 flip-flops into feedback multiplexers (``dffunmap -ce-only``) before ``clockgate`` runs on the whole design.

What the tools said
-------------------

::

   synthesis            55,450 cells, 88 clock gates (87 from clockgate)
   die (size_die.tcl)   W = 202.50 um, scan-inserted cells 7,847.3 um2 = 49.7% of the free L
   after repair_timing  WNS -5.5 ps   TNS -46.9 ps   worst hold at SS +30.2 ps   55,918 cells
   Vt mix               LVT 99.1%  RVT 0.8%  SLVT 0.1%
   region density       northwest 62.7%  elbow 64.3%  southeast 63.4%   (limit 60%)

The 20 worst paths are split between the clipping unit's multipliers (``first_high``, ``second_low``) and the decoder's stage-8 and stage-5 products.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - WNS (ps)
     - -5.8
     - -5.5
   * - TNS (ps)
     - -36.6
     - -46.9
   * - clock gates
     - 90
     - 88
   * - region densities (%)
     - 63.3 / 65.2 / 63.6
     - 62.7 / 64.3 / 63.4

Not run: clock tree, routing, the fast-corner hold report and the signoff timing checks. The densities stay open for the reason given in place-2.rst.
