Placement run 5: the clipping unit in the kept box's frame
==========================================================

Commit: 6e4bcc7, the first placement of the rewritten clipping unit (doc/specification.rst, "Intersection area"). Synthesis by ``flow/synth.tcl``, die sizing by ``flow/size_die.tcl``, floorplan, global placement with the scan stitch, detailed placement and ``repair_timing`` at SS with 5% OCV and 30 ps of setup uncertainty, twelve threads (``make place-report``).

What the tools said
-------------------

::

   synthesis            55,213 cells, 114 clock gates
   die (size_die.tcl)   W = 201.42 um, scan-inserted cells 7,756.8 um2 = 50.2% of the free L, 54.0% after the strip
                        (size_die.tcl run again on the committed netlist; the run itself was sized from 7,832.2 um2)
   before repair        WNS -153.4 ps  213 endpoints, all but the decoder's inside gen_clip[0]
   repair_timing        WNS +0.005 ps after 1,983 resizes (1,442 of them Vt swaps), 65 buffers, 21 clones; 98 hold buffers; 39 minutes
   placed timing        WNS -4.6 ps   TNS -52.2 ps   worst hold at SS +17.0 ps   (scripts/report_timing_units.tcl)
   Vt mix               LVT 97.1%  RVT 0.8%  SLVT 2.0%
   region density       northwest 60.3%  elbow 66.4%  southeast 58.8%   (limit 60%)

The project's own timing script puts the 20 worst paths in the decoder (12, its stage-8 and stage-10 products at -4.6 to -3.1 ps) and the clipping unit (8, from -3.0 ps). Before the repair the clipping unit held the worst paths: the 17 by 14 and 17 by 12 partial products of its shared multipliers (-153 ps), the corner coordinates (-133 ps, a select in front of a three-operand sum that Yosys maps as a ripple chain of MAJ cells), the final rounding into ``inter_value`` (-130 ps), the multiplier's sum into ``q1`` and ``q4`` (-110 ps, again three operands) and the crossing numerators (-108 ps). The repair needed 39 minutes, where place-3 needed a few.

The first attempt stopped in global placement: ``flow/scan_stitch.tcl`` found the last two flops of the ``clk_sys`` chain both to be a synchroniser's first stage, and its single swap left one at the end. The stitch and the restitch after the tree now end a chain on the nearest flop before that is not a first stage (commit 8f35e0a), and the floorplan check passes on the chains (eight chains, none ending on a first stage).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-3 (earlier clipping unit)
     - place-5
   * - cells after synthesis
     - 55,450
     - 55,213
   * - ``W`` (um)
     - 202.50
     - 201.42
   * - WNS after repair (ps)
     - -5.5
     - -4.6
   * - TNS after repair (ps)
     - -46.9
     - -52.2
   * - region densities (%)
     - 62.7 / 64.3 / 63.4
     - 60.3 / 66.4 / 58.8

Not checked here: the clock tree, routing and every sign-off check. ``W`` was set by ``flow/size_die.tcl`` from the netlist before the corner places were written with decoded enables (7,832.2 um2); the committed netlist of this run gives the same ``W`` with the figures above, which the specification states.

.. image:: place-5.png
   :width: 480
