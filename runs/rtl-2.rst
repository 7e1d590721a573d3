rtl check 2: the narrowed retimed entries on the new clipping unit
==================================================================

The ``[[retimed]]`` entries of the prefilter's lane masks and the decoder's second K product now name only the bits that synthesis moves (commit 952b1eb), and the entries of the earlier clipping unit are gone with its registers (commit 270edab). Sign-off's ``rtl`` check was run alone on run place-5's placed database (commit 6e4bcc7), from a scratch copy of ``signoff/quay_nms.toml`` whose ``odb`` names ``3_place.odb``, three and then four threads, 503 s.

What the tool said
------------------

::

   FAIL  rtl          3 of 6 items passed, 503 s
         fail outputs: 9 of 134 outputs differ from the RTL: m_box_tdata[60], m_box_tdata[61], m_box_tdata[62], m_box_tdata[76], m_box_tdata[77] and 4 more
         fail registers: 1236 of 10321 registers' next states differ from the RTL: gen_clip[0].u_clip_unit.den_value_slot, gen_clip[0].u_clip_unit.a_corner_places[0], ... and 1231 more
         fail macros: 72 of 2065 macro inputs differ from the RTL: u_suppressor.u_kept_box.u_macro/wd_in[44], ... and 67 more
         note: no register of [[retimed]] reaches these, so they must be proved: m_box_tdata[60], ... and 1308 more
         note: 208 registers of the RTL have no partner: u_box_output.stage_word[94], u_box_output.stage_word[93], u_box_output.stage_word[92], u_box_output.stage_word[78], u_box_output.stage_word[77] and 203 more
         note: 28 registers of the final netlist have no partner: _97385_, _97386_, gen_clip[0].u_clip_unit.den_normal_slot[0], gen_clip[0].u_clip_unit.den_seed_value[0], gen_clip[0].u_clip_unit.den_seed_value[10] and 23 more

Reading
-------

The failing outputs and kept-box write bits are bits 14 to 12 of the ``ux``, ``uy``, ``vx`` and ``vy`` fields, which hold copies of each field's sign, and the 1,236 registers are mostly the clipping unit's. The earlier clipping unit's entries named registers that fed the verdict, so everything behind it, the kept-box words and ``m_box_tdata`` among them, would have rested on random runs. We take that to be why release 1.0 passed with the same output stage, but its build folder is gone and this was not checked. Now these points must be proved, and a proof from an arbitrary start cannot pair registers that synthesis moved. Two such moves are visible in the notes: the sign copies of the output stage (``u_box_output.stage_word``) have no partner in the netlist, and the netlist's ``den_seed_value`` registers of the clipping unit have none in the RTL, which is how a ROM's address register moved to its output appears (as in ``runs/rtl-1.rst``).

Not done yet: the full lists of the 208 and 28 registers without a partner (the tool prints five of each, also with ``-v``), the cause of each move, and the entries that name exactly those bits with their reasons. No entry was widened. The check has to pass on the final database of the new layout before the narrowed entries are shown to hold.
