rtl check 1: registers that synthesis merges, ties and moves
=============================================================

In run signoff-1 sign-off's ``rtl`` check found 45 registers whose next state differs from the RTL, 66 unmatched and 23 on one side only, nearly all in the clipping unit, while ``equiv`` (final against synthesised netlist) and ``gatesim`` passed. The layout was not older than the RTL: the last RTL change (82de138) precedes the synthesis of pass 2, and the synthesised RTLIL has the same widths and line numbers as the RTL.

The same Yosys steps were run again with full logging. Three sequential optimisations inside ``synth`` make the netlist equal the RTL only once the registers concerned have been written after reset, so a proof from an arbitrary start state cannot pair them:

- ``opt_merge`` folds ``unit0_shift[2]`` into ``unit1_shift[0]``, since both load the same ``step == 24`` compare. That select gates the only term entering the accumulator at column 16, which is exactly the set of differing points (``u_accumulator.sum[16..38]``, ``carry[17..38]``).
- ``opt_dff`` ties registers with a constant input and no reset. Bit 0 of the prefilter's lane masks (``last_lanes``, ``read_lanes``, ``data_lanes``, ``compare_lanes``) is loaded with 1 at every write, and bit 15 of every stored reciprocal is 1 in the table.
- ``proc_rom`` and ``memory_dff`` map the reciprocal table to a ROM and move its address register to the ROM's output, which appears in the netlist as ``u_denominator.table_value[0..14]``.

Two fixes were tried on the synthesis of the RTL at commit 2ab10e7, and the ``rtl`` check was run alone on each synthesised netlist (files.odb set to ``1_synth.odb`` in a scratch copy of the configuration outside the repository, two threads):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flip-flops
     - rtl check
   * - stock ``synth`` steps, moved registers listed under ``[[retimed]]``
     - 56,185
     - 10,390
     - passes (498 s), the only failing item being the now empty pending row
   * - ``synth`` steps one by one with ``-keepdc``, ``memory -nordff``
     - 57,684
     - 10,630
     - passes (249 s)

The second keeps 240 flip-flops and about 1,500 cells that the design does not need, which would take the scan-inserted netlist to about 51% of the L, whose outline is frozen at 202.5 um. The first relies on the moves that hold after reset, which is how the block is used, and is the check's own provision for moved registers. The configuration lists them (``signoff/quay_nms.toml``, ``[[retimed]]``), and the pending row ``quay_nms:rtl`` is removed. The check's notes say that 237 compare points rest on 20,000 random cycles rather than a proof, and that 549 outputs are always X in the RTL's random cycles and so were not compared there.
