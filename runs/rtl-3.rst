rtl check 3: every register that synthesis moves in the current RTL, listed bit by bit
=====================================================================================

Run rtl-2 failed because registers that synthesis merges or moves had no partner in the netlist and were not listed under ``[[retimed]]``. The check's ``points.txt`` (``build/signoff/<run>/rtl/points.txt``) lists all of them, where the summary prints five: 208 RTL bits without a partner and 28 netlist bits without one. Each RTL bit was traced to its cause in three ways: a Yosys run of the current RTL with ``synth -flatten -booth -noabc`` and no purge, so that the names of merged registers stay on the kept flip-flop; a checker bound into the bench that compared each bit with its partner every cycle of the ``geometry``, ``basic`` and workload runs (about 730,000 core cycles, no mismatch); and, for the clipping unit's netlist-only flip-flops, their D inputs evaluated from the Liberty functions over all 64 step values.

Causes
------

.. list-table::
   :header-rows: 1

   * - RTL bits
     - Kept register
     - Cause
   * - bits 15 to 13 of ux, uy, vx and vy: ``s10_*``, ``box_*``, ``p_shape``, ``d_shape`` (``clip_a_*``), 72 bits of ``fifo_words``, ``stage_word``, ``m_box_tdata``
     - bit 12 or bit 15 of the same field
     - the decoder loads bits 15 to 13 with copies of bit 12, and every later register carries them unchanged
   * - ``s10_k_first[23]``, ``s10_k_second[23]``
     - bit 22
     - a 12 by 11 bit signed product has 23 bits
   * - clipping unit ``step[1:0]`` and 27 bits of its slot registers
     - one flip-flop for each distinct function
     - each slot is the next step less a constant, so slots whose constants agree modulo 2, 4 or 8 have the same next state
   * - ``den_correction``, ``vertex_place``, ``corner_place``
     - ``den_hold``, ``corner_load``, ``den_error``
     - the same step decode
   * - ``u_lane1.numerator_den_negative``
     - lane 0's
     - the same input and enable
   * - ``den_read_slot[1:0]``
     - netlist-only ``_97385_``, ``_97386_``
     - ``memory_dff`` folds the slot into the read address of the inverse and position stores, and ``memory_map`` builds unnamed address registers
   * - ``u_denominator.mantissa[14:7]`` (the table's address; the register itself stays)
     - netlist-only ``den_seed_value[14:0]``
     - a copy of the address register moves to the reciprocal table's output
   * - ``read_gray[3]``, ``write_gray[3]`` of the output FIFO
     - ``read_pointer[3]``, ``write_pointer[3]``
     - a Gray code's top bit equals the binary top bit
   * - ``read_data[26:20]``, ``read_score[7]`` of the sorter
     - ``read_score[6:0]``, ``read_data[27]``
     - both load the same head word
   * - ``mid_index_1[0]``, ``mid_index_2[0]`` of the row buffers
     - ``top_index_1[0]``, ``top_index_2[0]``
     - both take the read column's bit 8
   * - ``pass_width[9:0]``, ``pass_limit[0]`` of the head input
     - ``pass_record[41:32]``, ``pass_record[32]``
     - the same record bits and enable
   * - ``s1_col[8]``, ``s2_col[8]`` of the peak picker
     - ``regr_index_1[0]``, ``regr_index_2[0]`` of the row buffers
     - both take the window column's bit 8
   * - ``keep_valid`` (``keep_pulse``), ``write_late``
     - ``bypass_pending``, ``u_box_output.stage_valid``
     - the same input and reset

No merge is an inversion. The output stage's ``commit_count`` and ``fifo_free`` keep their own flip-flops, and lost their pairing only because they depend on ``keep_valid``, so they are not listed. The netlist flip-flops ``den_value_slot[1:0]`` and ``den_normal_slot[0]`` compute the RTL's next state of those slots with ``step[1:0]`` held in merged flip-flops, and are left unpaired for the same reason.

Runs
----

The entries were written into ``signoff/quay_nms.toml`` and ``signoff/quay_nms-strip.toml``, one entry a cause, each naming only the bits in the table, with the prefilter's lane-mask bit 0 kept as before. The ``rtl`` check was run alone on run place-5's placed database (``files.odb`` set to ``3_place.odb`` in a scratch copy of the configuration outside the repository, four threads):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
     - Points on random cycles
     - Notes
   * - all entries (trial)
     - PASS, 7 of 7 items, 681 s
     - 1,460 of 33,047
     - 346 points behind the entries never changed in the random cycles (clipping unit corner places first)
   * - all entries but ``mantissa[14:7]`` (trial)
     - PASS, 7 of 7 items, 644 s
     - 1,459 of 33,047
     - 1,205 points never changed, and 30 output bits (``m_box_tdata`` sign copies first) always X in the RTL's random cycles and so not compared
   * - committed entries (``signoff/quay_nms.toml``)
     - PASS, 7 of 7 items, 597 s
     - 1,460 of 33,047
     - as the first trial: 346 points never changed in the random cycles

The committed entries were also run on run signoff-10's synthesised netlist (``1_synth.odb``, three threads): PASS, 7 of 7 items, 641 s, 1,458 points on random cycles, 1,205 never changed and 32 output bits (the ``m_box_tdata`` sign copies first) always X in the RTL's random cycles and so not compared there. Which points the random cycles reach thus changes from one netlist to the next.

The table's address register stays in the list, since the run without it left 30 output bits uncompared in the random cycles. The check must pass again on the routed database of each outline, in the sign-off runs of ``make signoff``.

Not done: the points that rest on random cycles are not proved by any other means. Points that never changed in the random cycles are, in effect, checked only by the bench and the gate-level simulation.
