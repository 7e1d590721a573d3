rtl check 4: the restructured sums, and a flip-flop named after an unused bit
=============================================================================

The third change after the RTL freeze (doc/specification.rst, "RTL freeze") registers the corner places' signs a step ahead, which removes ``corner_slot`` and ``vertex_index`` and adds four sign registers. The rtl check was run alone on the synthesised netlist (``1_synth.odb``) of each step, from a scratch copy of ``signoff/quay_nms.toml`` outside the repository whose ``files.odb`` names that database.

The first run, with ``corner_slot[0]`` dropped from the clipping unit's slot entry and nothing else changed, failed::

   FAIL  rtl          3 of 6 items passed, 295 s
           fail outputs: 9 of 134 outputs differ from the RTL: m_box_tdata[60], m_box_tdata[61], m_box_tdata[62], ...
           fail registers: 1234 of 10323 registers' next states differ from the RTL: gen_clip[0].u_clip_unit.consume_edge, ...
           fail macros: 72 of 2065 macro inputs differ from the RTL: u_suppressor.u_kept_box.u_macro/wd_in[44], ...

Cause
-----

Only one point of ``points.txt`` is a difference: ``differs registers gen_clip[0].u_clip_unit.consume_edge``. Every other failing point is ``unmatched``, among them the sign copies of the box fields (the nine ``m_box_tdata`` bits and the 72 bits of the kept-box write data), which the check excuses while every point that is not proved lies behind a ``[[retimed]]`` register. A single ``differs`` point removes that excuse, so the check then lists all of them. They are not differences.

``consume_edge`` is not a register of the RTL but the name that the check gives to a group of registers it tries as one recoded state register. ``consume_slot`` held three bits, of which only bits 0 and 2 were read (as ``consume_edge``), so the RTL as the check reads it has no bit 1. Synthesis merges registers with the same next state and keeps one name for each set, and it kept ``consume_slot[1]`` for the set of the next step's inverted bit 1. In the RTL before the change that set held ``corner_slot[1]``, and the flip-flop's inverted output was named ``corner_tau_negative``, a net of the RTL, so the check could pair the two. With ``corner_slot`` gone the flip-flop stands only for ``den_update_slot[1]`` and ``vertex_place_slot[1]``, both listed, and its only name is that of the unused bit. The check grouped it with ``consume_slot[0]`` and ``[2]`` as one recoded register, and found a difference, since the next step's bit 1 is no function of those two bits.

The new ``corner_tau_negative`` register takes bit 1 of the next step, and synthesis merges it into the flip-flop kept as ``base_slot[1]``, so it has no partner either. Listing it alone, the second run, gave the same failure.

Fix
---

The clipping unit now registers only the two used bits, as ``consume_edge``, so no flip-flop bears the unused bit's name, and synthesis keeps ``vertex_place_slot[1]`` for that set. ``corner_tau_negative`` joins the slot entry, whose reason covers it, in both configurations. The values and cycles of the unit are unchanged (the 4,050 unit pairs pass).

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Result
   * - 1
     - ``corner_slot[0]`` dropped
     - FAIL, ``differs consume_edge``, with 1,233 unmatched registers, 72 macro inputs and 9 outputs listed
   * - 2
     - and ``corner_tau_negative`` added
     - FAIL, the same
   * - 3, after the ``consume_edge`` change
     - as run 2 (committed)
     - PASS, 7 of 7 items, 415 s, 1,461 of 33,047 points on random cycles

Run 3 left 1,205 points behind the entries unchanged in the random cycles and 32 output bits (the ``m_box_tdata`` sign copies first) always X there, as rtl-3 found on run signoff-10's synthesised netlist. The netlist flip-flops ``den_normal_slot[0]``, ``den_value_slot[1:0]`` and ``vertex_place_slot[1]`` stay unpaired.

Not done: the check on a placed or routed database of this RTL.
