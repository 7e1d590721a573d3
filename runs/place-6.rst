Placement run 6: the restructured sums
======================================

Commit: 8e528ed, the third change after the RTL freeze (doc/specification.rst, "RTL freeze"): the clipping unit's three-operand sums as a carry-save stage and one adder, the corner places' signs registered a step ahead, and the sorter's pick word selected by a one-hot group. ``make place-report`` on four threads, with other runs sharing the machine.

What the tools said
-------------------

::

   synthesis            54,201 cells, 114 clock gates
   die (size_die.tcl)   W = 200.88 um, scan-inserted cells 7,686.4 um2 = 50.3% of the free L, 54.1% after the strip
   before repair        WNS -180.2 ps  270 endpoints, the worst at gen_clip[0].u_clip_unit.u_unit1.high_product[26]
   repair_timing        WNS +0.015 ps after 2,341 resizes (1,684 of them Vt swaps), 128 buffers, 21 clones; 108 hold buffers; 27.6 minutes
   placed timing        WNS -6.0 ps   TNS -88.6 ps   worst hold at SS +16.3 ps   (scripts/report_timing_units.tcl)
   Vt mix               LVT 96.7%  RVT 0.8%  SLVT 2.5%
   region density       northwest 60.6%  elbow 66.4%  southeast 58.9%   (limit 60%)
   floorplan check      passed, netlist 50.4% of the free L with the tie cells, the two region densities open as before

The netlist's scan-inserted area is 70.4 um2 below place-5's, which leaves 53.5% of the strip outline at W = 201.42 um, so ``flow/size_die.tcl`` steps W down once. The walls and pins move with it (doc/integration.rst), and the base's feed points stay as committed (``make feed-points`` writes the same 140 and 131 points).

The 20 worst placed paths are 12 in the clipping unit and 8 in the decoder, against 8 and 12 in place-5. The worst is ``u_vertex_a.value[23]`` at -6.0 ps. It starts at the new sign flip-flop ``vertex_tau_negative``, which now drives the carry-save stage directly, but Yosys and ABC map the final 27-bit adder as a chain of about 20 OA31, MAJ and AO21 cells, so the stage is still one of the longest. The sorter's pick words have +251 ps (walk) and +346 ps (fill) at placement RC.

A first run of the RTL before the ``consume_edge`` change (runs/rtl-4.rst), which differs only there, synthesised to 54,753 cells and started its repair at -104.2 ps. It ended at -5.3 ps and -61.2 ps after 17 minutes. The gap between the two runs is ABC's, since the RTL differs by one unused flip-flop, so at placement the change is within that spread.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - cells after synthesis
     - 55,213
     - 54,201
   * - ``W`` (um)
     - 201.42
     - 200.88
   * - WNS before repair (ps)
     - -153.4
     - -180.2
   * - repair
     - 39 minutes on 12 threads, 1,983 resizes, 65 buffers
     - 27.6 minutes on 4 threads, 2,341 resizes, 128 buffers
   * - WNS after repair (ps)
     - -4.6
     - -6.0
   * - TNS after repair (ps)
     - -52.2
     - -88.6
   * - region densities (%)
     - 60.3 / 66.4 / 58.8
     - 60.6 / 66.4 / 58.9

Placed slack of the registers that led signoff-10's paths, at placement RC: ``u_vertex_a.value`` -6.0 ps, ``u_vertex_b.value`` +0.8 ps, ``u_corner_a.value`` -1.4 ps, ``u_corner_b.value`` -2.4 ps, ``u_unit0.high_product`` -1.4 ps, ``u_unit1.high_product`` +17.1 ps, ``u_unit0.result`` 0.0 ps, ``u_unit1.result`` +1.0 ps, ``inter_value`` -2.2 ps.

Not checked here: the clock tree, routing and every sign-off check, so whether signoff-10's paths after the tree and the route repair are shorter is not shown. The strip outline was not built on the new W.

.. image:: place-6.png
   :width: 480
