Quay-NMS verification
=====================

The block is verified against a reference model in Python (``model/quay_model.py``, standard library only) that follows the specification bit for bit: peak picking, the candidate bank with its eviction rule, the walk order, box decode, the intersection area and the keep test, the frame record and the trailer. The model writes every test case, so each case carries its own expected output beats. The testbench renders a case into a cell stream, drives it into ``s_head``, and compares every beat on ``m_box`` with the expected ones in order.

The model is functional only. It has no notion of cycles, flow control, reset or clock crossings, and the bench checks those against the interface note on its own. It takes the frame tag as 0 and ``done_overflow`` as never set, so every case is run with ``vox_sync_req`` held low and ``vox_done_ack`` answering every request.

The five lookup tables in ``rtl/`` (``half_len_table``, ``half_wid_table``, ``size_z_table``, ``rsqrt_table``, ``recip_table``) are written by ``model/tables.py`` from the same lists that the model uses, so the RTL and the model cannot disagree on a table entry.

Case format
-----------

A case file (``tests/cases/NAME.case``) is plain text, one directive a line. Lines starting with ``#`` are comments and blank lines are ignored. Numbers are decimal unless the directive says hex.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``config THR0 THR1 THR2 IOU WIDTH HEIGHT LIMIT``
     - one configuration beat with these fields
   * - ``rawconfig HEX``
     - one configuration beat with this 128-bit ``tdata`` (32 hex digits)
   * - ``frame W H``
     - starts a frame of ``W * H`` cells
   * - ``earlylast K``
     - inside a frame: ``tlast`` is also set on cell index ``K``
   * - ``nolast``
     - inside a frame: no ``tlast`` on the last cell
   * - ``configat K HEX``
     - inside a frame: a configuration beat with this ``tdata`` is sent before cell index ``K``
   * - ``cell R C H0 H1 H2 OFFX OFFY POSZ LOGL LOGW LOGH SIN COS``
     - inside a frame: the cell at row ``R``, column ``C``, with its eleven signed bytes in port order
   * - ``endframe``
     - ends the frame
   * - ``expect box HEX``
     - the next kept-box beat on ``m_box_tdata`` (32 hex digits)
   * - ``expect trailer HEX``
     - the next trailer beat on ``m_box_tdata``

Configuration beats are sent with ``tuser`` and ``tlast`` high. Directives outside a frame are sent in file order. The ``expect`` lines follow all the stimulus, in output order, and the bench checks them against the output stream as it comes, independent of when the stimulus was sent. Before each ``expect trailer`` a comment gives the trailer fields in words (tag, kept, stored, peaks and the flags that are set).

Rendering a frame
~~~~~~~~~~~~~~~~~

A frame is sent as exactly ``W * H`` cell beats in raster order (row 0 first, column 0 first within a row), with ``tuser`` low. A listed cell is sent with its bytes. Every other cell is background: heatmap bytes -128 (score 0) and all eight regression bytes 0. The last cell carries ``tlast`` unless ``nolast`` is given, and each ``earlylast K`` sets ``tlast`` on cell ``K`` too. Each ``configat K`` beat goes out just before cell ``K``. Cell indexes count from 0.

``W`` and ``H`` always equal the width and height in force at the frame's first cell, so a renderer that follows this rule never splits frames differently from the block. Note that ``configat 0`` comes before the first cell and is therefore a configuration between frames, which applies to that frame.

Unit vectors
------------

Two vector files serve the unit benches of the decoder and the clipping unit. All fields are hex, two's complement, with the widths of the specification.

``tests/cases/decode.vec`` has one decoded candidate a line: ``walk_data`` (92 bits, the store word without its link), then ``cx cy ux uy vx vy area xmin xmax ymin ymax size_z pos_z score class``. Its 1,923 lines cover every byte of the three size tables, every heading normalisation shift, the heading extremes including ``sin = cos = 0``, the grid corners, and 1,500 random cells.

``tests/cases/clip_pairs.vec`` has one pair a line: ``a_cx a_cy a_ux a_uy a_vx a_vy a_area``, the same for ``b``, then ``iou expected_I expected_suppress``. Box ``a`` is the candidate and ``b`` the kept box. Every pair overlaps by bounds, as after the prefilter. Its 4,050 pairs are 538 constructed ones, 3,000 random ones from the decoder and 512 long thin ones. The constructed pairs are identical boxes at ``T`` of 0, 128 and 255, long edges shared in the same direction, edges shared in opposite directions and corners touching (all at ``T = 0``), containment both ways, turned squares that are disjoint while their bounds overlap (DR-14), truck pairs on both sides of the threshold (DR-3), and heading bytes of different lengths in one direction (for example ``sin = cos = 64`` against ``sin = cos = 127``), which must suppress each other at ``T = 128``. The long thin pairs cross away from both centers (320), pass beyond the kept box's end (64), have a corner of the kept box a few Q5 units outside an edge of the candidate (64), or touch with that corner on the candidate's outline (64). The last three kinds are disjoint while their bounds overlap and are mostly at ``T = 0``. The crossing pairs take a threshold either side of the true IoU or of ``I``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - What it covers
   * - ``tie_rule``
     - 1
     - plateaus of equal scores in rows, columns, diagonals and squares, a rising ramp, equal scores of two or three classes in one cell, a neighbour higher only in another class
   * - ``borders``
     - 1
     - peaks on every corner and edge with negative heatmap and regression bytes, score 0 padding (DR-12)
   * - ``classes``
     - 1
     - a different threshold per class, scores one below, at and above it, best peaking class of a cell, adjacent cells of different classes
   * - ``config_change``
     - 3
     - back-to-back frames with every configuration field changed, peaks in the last row and column, an overlapping pair decided by each frame's own IoU threshold and limit (DR-4)
   * - ``frame_idle``
     - 1
     - one frame with peaks in the last row, then an idle stream (DR-2)
   * - ``narrower_grid``
     - 3
     - a 32 by 16 frame followed at once by 5 by 4 and 3 by 3 frames (DR-2)
   * - ``eviction``
     - 1
     - 64 by 64 grid with 1,024 peaks, rising scores after the bank is full, 476 evictions and 36 drops, pairs of near duplicates so that the kept list shows which candidates stayed in the bank (DR-1)
   * - ``trucks``
     - 2
     - truck pairs one Q5 step either side of the IoU threshold, axis-aligned and turned, at ``T`` of 128 and 77 (DR-3)
   * - ``zero_threshold``
     - 1
     - ``T = 0`` with turned squares disjoint but overlapping by bounds, and squares sharing an edge, which are all kept, against overlapping pairs that suppress (DR-14)
   * - ``limit``
     - 5
     - limit reached with candidates left, reached on the last candidate, not reached, a suppressed duplicate that does not count, and an empty frame
   * - ``malformed``
     - 8
     - configuration beats inside a frame (one valid, one out of range), early ``tlast`` (also on cell 0), missing ``tlast``, both together, six out-of-range configurations before one frame, reserved bits set, a configuration right before the first cell
   * - ``short_frames``
     - 4
     - three 3 by 3 frames behind a 48 by 48 frame, each with an IoU threshold just below, just above or well below its pair's IoU
   * - ``heading_duplicates``
     - 1
     - duplicates whose heading bytes differ in length (``sin = cos = 64`` against 127, 1 against -128, 0 and 0 against 0 and 90), all suppressed
   * - ``table_sweep``
     - 5
     - every entry of the length, width and height tables, every used entry (64 to 255) of the reciprocal square root table, a crowded cluster of 64 random boxes with 519 exact pairs, and 92 separate small pairs chosen so that their crossings read all 256 entries of the reciprocal table
   * - ``tight_pairs``
     - 257
     - a crowded frame of 64 random boxes with 312 exact pairs, then 256 pairs of small, large, axis-aligned and turned boxes in both orders, one pair a frame, each at a threshold where one unit of ``I`` decides the verdict
   * - ``shared_lines``
     - 321
     - edges on the other box's edge lines, or one Q5 unit off them, in the same and in opposite directions, for parallel and perpendicular headings and boxes of different sizes, each pair at the two thresholds either side of its IoU, and touching pairs at ``T = 0``
   * - ``large_pairs``
     - 172
     - 100 pairs of long and wide boxes with random headings, their centers up to the full reach apart, at the two thresholds either side of their IoU, or at ``T = 0`` when they only touch
   * - ``slivers``
     - 32
     - ``T = 0``, where one box reaches 1 to 3 Q5 units into the x bounds of a box whose ``ux`` is negative with bit 2 clear, for that box kept and candidate, on its left and right, axis-aligned and turned
   * - ``far_crossing``
     - 1
     - two long thin boxes of a 160 by 120 frame crossing near their ends, with a true IoU of 0.05% under ``T = 6``, both kept
   * - ``thin_crossings``
     - 98
     - 42 pairs of long thin boxes whose axes cross 0.7 to 0.97 of each half length from the centers, each at the two thresholds either side of its true IoU by more than the stated error of ``I``, and 14 disjoint pairs with overlapping bounds at ``T = 0``, half of them passing beyond an end and half with a corner a few Q5 units outside the other box
   * - ``workload``
     - 2
     - the throughput frame of the specification, twice back to back

Pairs at the threshold
~~~~~~~~~~~~~~~~~~~~~~

The bench sees only verdicts, so an error in ``I`` shows only where it flips one. For a candidate of area ``a``, a kept box of area ``b`` and a threshold ``T``, the margin ``I * (256 + T) - T * (a + b)`` moves by ``256 + T`` for each unit of ``I``. ``tight_pairs`` takes the largest ``T`` at which a pair still suppresses, and uses the pair only if the margin there is below ``256 + T`` (one unit less of ``I`` keeps it) or the margin at ``T + 1`` is at least ``-(257 + T)`` (one unit more suppresses it). For every pair it writes, the generator checks that the model's verdict flips when ``I`` moves by one unit in that direction. From one threshold to the next the margin moves by ``a + b - I``, so such pairs are rare for large boxes, and the generator tries up to 40 offsets for each pair of shapes.

``shared_lines`` and ``large_pairs`` put each pair at the two thresholds either side of its IoU without that condition. An error in ``I`` that is larger than the distance to the nearer threshold then flips one of the two frames.

``thin_crossings`` takes its two thresholds from the true IoU instead, each the nearest at which every ``I`` within the stated error gives the verdict of the true area. Its expected output therefore holds for any ``I`` within the stated error.

``slivers`` covers the bounds rather than ``I``. At ``T = 0`` any intersection suppresses, so a pair whose overlap lies within the outer 4 Q5 units of one box's x bounds is decided only if the prefilter passes it. The generator keeps only pairs that the model suppresses.

Workload
~~~~~~~~

Each workload frame is 512 by 512 cells. 128 boxes on a lattice of 16 by 8 (8 columns and 5 rows apart) hold the 128 highest scores and are kept. Each touches its row neighbours by bounds without suppressing them. The other 384 candidates each overlap the bounds of exactly two kept boxes and are suppressed at ``T = 64``. The second frame moves the lattice and draws other scores. The model reports the same figures for both frames:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - peaks and stored candidates
     - 512
   * - kept boxes
     - 128, the first 128 walked
   * - exact pairs
     - 888 (384 x 2 for suppressed candidates, 120 between kept boxes)
   * - most exact pairs for one candidate
     - 2
   * - evictions, drops, flags
     - none

The budget line of the specification counts 1,024 exact pairs as an upper bound. A kept box can only pair with boxes kept before it, so the first two candidates of any frame have fewer than two, and this frame stays below that bound.

Running
-------

All scripts run from the repository root with ``python3``:

.. code-block:: sh

   python3 model/tables.py                                        # rewrites the five table modules in rtl/
   python3 model/gen_cases.py                                     # rewrites tests/cases/ and prints per-frame figures
   python3 model/quay_model.py tests/cases/*.case                 # replays cases against their expect lines
   python3 -m unittest discover -s model -p test_model.py         # unit tests, about 20 s

The unit tests check the table values that the specification states and the committed table modules, the decoder's bounds against its corners, the intersection area against the exact area of an exact polygon clipper, the crossings against their exact places, each special pair above, the eviction order (DR-1), the frame record (DR-4), the last row (DR-2), border padding (DR-12), the ``I > 0`` term (DR-14), full truck areas (DR-3), the limit, the frame flags and the trailer layout. They also check that ``table_sweep`` reaches every table entry, that every verdict of ``thin_crossings`` is the one of the true area, replay every committed case, and regenerate ``tests/cases/`` into a temporary folder to show that the committed files are current.

The clipper works on fractions, so its area is the true one. ``I`` must lie within the error that the specification states for it, which scales with the kept box's area, and must be 0 whenever the true area is. Long thin boxes crossing away from their centers, disjoint or touching, have tests of their own, because an error that grew with the distance between the centers would show there first. Each crossing must lie within the specification's ``δ`` of its exact place.

Each check was seen to fail once on a bad input: the eviction test with the oldest member evicted, the ``T = 0`` tests with the ``I > 0`` term removed, the table test with one entry of ``recip_table`` changed, and the case replay with one expected beat changed. The new pair cases were checked the same way in the testbench. Expected beats written by a model whose ``I`` was one unit higher, and again one unit lower, made the ``geometry`` run fail on ``tight_pairs``, and expected beats from a model whose x bounds were 4 Q5 units off for boxes with a negative ``ux`` made it fail on ``slivers``. A model whose ``I`` was one unit higher also made ``geometry`` fail on ``shared_lines`` and ``fast_sys`` fail on ``large_pairs``. A dedicated test also shows that the exact comparison rejects an area computed without its crossing and side terms.

Top-level testbench
-------------------

The testbench ``tb/quay_nms_tb.sv`` holds one ``quay_nms`` as ``dut`` and checks it at its ports only. It reads the cases in ``tests/cases/``, renders each scene into the cell stream as the interface note defines it, and compares every ``m_box`` beat with the case's ``expect`` lines in order. It was written from the interface note and the specification, without reference to the RTL.

A run is chosen with ``+test=NAME``. ``+period_ns`` sets the ``clk_core`` period (0.909 ns), and each run sets its own ``clk_sys`` period. The bench drives every input and samples every output at falling edges, so no check depends on the order of events at a rising edge. Asynchronous inputs (``rst_n``, ``vox_sync_req``, ``vox_done_ack``) change at least 30 ps away from the rising edges of both clocks. ``scan_en`` and ``scan_in`` are held at 0.

Every case starts from a reset of the minimum length, because the model starts each case from the reset state. A watchdog ends a run with ``BENCH FAIL`` after 400 us of simulated time, or 1.5 ms in the workload run, and every wait inside a run has its own bound.

Checks
~~~~~~

These checks are active in every run:

- Each beat is compared bit for bit, with ``m_box_tuser`` and ``m_box_tlast`` high on trailers only. A beat beyond the expected list fails.
- A trailer's tag is the case's tag plus the number of ``vox_sync_ack`` rises since reset before the frame's first cell was accepted.
- While a beat waits for ``m_box_tready``, ``m_box_tvalid`` must stay high and the beat must not change.
- ``m_box_tvalid`` must not rise for a frame whose last cell has not yet been accepted. After a reset this also catches any word left over from before it.
- ``s_head_tready`` may be low only for a reason listed under "Input flow control". The bench cannot see the candidate queue, so it bounds it. It adds the expected peak count plus one end-of-frame entry for every frame whose first cell has been accepted and whose trailer has not yet left ``m_box``. The input may stop when that bound exceeds 6, or when the next cell is the first cell of row 1 while an earlier frame is still undecided. In the workload run ``s_head_tready`` must never fall.
- ``vox_done_req`` must not rise while ``vox_done_ack`` is high, nor fall before it. There is one request per trailer, less the events lost to overflow, and the count of requests never exceeds the frames whose last cell has been accepted.
- ``vox_sync_ack`` changes only during a handshake, and follows each edge of ``vox_sync_req`` at the third or fourth ``clk_core`` edge.

The reset checks count edges as the interface note does, from the first rising edge after ``rst_n`` changes:

- ``s_head_tready`` is low from ``clk_core`` edge 3 after the fall until ``rst_core`` releases, and ``m_box_tvalid`` is low from ``clk_sys`` edge 3.
- ``vox_sync_ack`` and ``vox_done_req`` are low from ``clk_core`` edge 4 after the fall.
- After the rise, ``s_head_tready`` is low up to edge 1 and high by edge 3. With ``s_head_tvalid`` held high through the release, the first beat must be accepted at edge 3 or 4.
- Beats that leave ``m_box`` at the first three ``clk_sys`` edges after the fall are still compared with the expected list.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_sys`` (ns)
     - Cases
     - What it covers
   * - ``basic``
     - 1.25
     - ``tie_rule``, ``classes``, ``limit``
     - Function, with random idle cycles on ``s_head`` and random ``m_box_tready``
   * - ``malformed``
     - 1.25
     - ``malformed``
     - Configuration inside a frame, early and missing ``tlast``, out-of-range configuration
   * - ``evict``
     - 1.25
     - ``eviction``
     - DR-1
   * - ``frames``
     - 1.25
     - ``frame_idle``, ``narrower_grid``, ``config_change``, ``short_frames``
     - DR-2, DR-4 and R2-1, with ``vox_done_ack`` following each request edge after 25 cycles
   * - ``geometry``
     - 1.25
     - ``trucks``, ``borders``, ``zero_threshold``, ``heading_duplicates``, ``table_sweep``, ``tight_pairs``, ``shared_lines``, ``slivers``, ``far_crossing``, ``thin_crossings``
     - DR-3, DR-12, DR-14 and R2-2, every entry of the decoder's tables, pairs decided by one unit of ``I``, prefilter bounds at their outer Q5 units, and long thin pairs decided by the true area
   * - ``backpressure``
     - 1.25
     - ``eviction``, ``limit``
     - DR-11. ``m_box_tready`` is low for 100 to 1,500 cycles at a time and high for 1 to 40.
   * - ``slow_sys``
     - 3.0
     - ``tie_rule``, ``classes``, ``limit``, ``config_change``, ``malformed``, ``borders``
     - Slow output clock, with input gaps and random ``m_box_tready``
   * - ``fast_sys``
     - 0.7
     - ``classes``, ``short_frames``, ``trucks``, ``zero_threshold``, ``heading_duplicates``, ``narrower_grid``, ``large_pairs``
     - Output clock faster than ``clk_core``, and large boxes far apart near their IoU
   * - ``reset_traffic``
     - 3.0
     - ``tie_rule``, ``short_frames``
     - DR-10 and R2-3. A reset at a random beat of the input, then the first access after release. A second reset while words wait in the output FIFO behind a low ``m_box_tready``. A full replay of the case follows each reset.
   * - ``reset_sweep``
     - 1.25
     - ``classes``
     - DR-10 and R2-3. Resets of the minimum length at 24 points, half a ``clk_sys`` period apart, from ten ``clk_sys`` cycles before the last trailer first appears to one and a half cycles after it. Every third point has long ``m_box_tready`` low stretches, so words wait in the FIFO at the reset. After each reset a configuration beat waits through the release and a 3x3 frame follows.
   * - ``handshake``
     - 1.25
     - Frames built by the bench
     - Frame tag from handshakes between and inside frames, the tag wrapping at 256, a slow acknowledge of 60 cycles, and ``done_overflow``
   * - ``workload``
     - 1.25
     - ``workload``
     - Throughput and the activity for power

Under ``signoff`` gate-level simulation every run also starts from random register and memory contents, which is how the reset runs cover DR-9.

The ``handshake`` run needs no case file. A frame with no listed cell has every score at 0, which is below the threshold of 128 used there, so its trailer holds only the tag and the flags. The run holds the acknowledge low through 16 frames. We expect one request, 15 waiting events, the sixteenth event lost, and ``done_overflow`` in the trailer of the next frame.

Workload figures
~~~~~~~~~~~~~~~~

The workload run sends the two 512 by 512 frames of ``workload.case`` back to back, with ``m_box_tready`` high, then stays idle until both trailers have left. It prints two figures:

- ``FIGURE decide_cycles N`` is the larger of the two frames' decision times. It counts ``clk_core`` periods from the edge that accepts the frame's last cell to the ``clk_sys`` edge at which its trailer is first valid on ``m_box``, rounded up. It therefore includes the output FIFO crossing, which the budget in the specification leaves out.
- ``FIGURE input_stall_cycles N`` counts the ``clk_core`` cycles with ``s_head_tvalid`` high and ``s_head_tready`` low while the two frames are sent.

The last workload run on the RTL, built with Verilator 5.046, gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``decide_cycles``
     - 35,000
     - 30,039
   * - ``input_stall_cycles``
     - 0
     - 0

All twelve runs passed on that RTL and took under 3 s together. They also passed from three random starts and from all ones (Verilator ``--x-initial unique``). Coverage is given below.

Mutants
~~~~~~~

The first mutant runs left mutants in the clipping unit and the decoder that show only when a pair's verdict lies close to its threshold, or when an overlap lies within the outer 4 Q5 units of a box's x bounds. No earlier case had such a pair, so we added ``tight_pairs``, ``shared_lines`` and ``slivers`` to ``geometry`` and ``large_pairs`` to ``fast_sys``, and later ``far_crossing`` and ``thin_crossings`` for the clipping unit of the kept box's frame.

On the RTL of that clipping unit the mutants check (``make function``) catches 29 of 30 general mutants, one more being proved equivalent, and 18 of 20 control mutants, against bars of 26 and 14. The second draw (``signoff run signoff/quay_nms.toml --only mutants --seed 2``, at commit 0d4af1b) catches all 30 general and all 20 control mutants. Three mutants of the first draw survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
   * - read enable of kept-bounds bank 0 stuck at 1
     - general
   * - stored count of the trailer captured on the inverted condition in ``suppressor``
     - control
   * - write condition of ``b_corner_places`` stuck at 1 in ``clip_unit``
     - control

The three survivors change state that the ports do not see. The scene sets do not show them, which proves nothing, so we worked each of them through the RTL cycle by cycle. Each one either loads a register in cycles whose value no output uses before the next load, or loads the value that the register would hold anyway. If these arguments hold, no test can kill them, so we give the arguments here.

Read enable of kept-bounds bank 0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant ties ``ren`` of ``u_bounds_0`` high, so the bank reads ``read_word`` at every clock edge.

* The prefilter registers ``read_enable``. A read at the edge that ends cycle ``c`` gives ``rdata`` in cycle ``c+1``, ``kept_bounds`` loads it at the end of ``c+1``, and ``found`` is registered at the end of ``c+2`` from ``compare_valid``, which is ``read_enable`` of cycle ``c`` delayed twice.
* Where ``read_enable`` is high, the mutant reads the same word at the same edge as the design, so ``rdata`` is the same. A read and a write of one word at one edge return the old word in both.
* Where ``read_enable`` is low, only the held ``rdata`` differs. It reaches ``kept_bounds``, ``overlap`` and ``found_lanes`` one and two cycles later, but ``found`` is then low, and the pair queue stores ``found_lanes`` only on ``push``. Nothing after the bank read stalls, so a held ``rdata`` is never compared.

The mutant therefore changes only reads that no output uses. The mutants check did not set it aside, so it still counts as a survivor there.

Stored count of the trailer
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant loads ``trailer_stored_q`` from ``frame_stored`` in every cycle except the one in which ``trailer_fire`` is high. ``trailer_fire`` is never high in two consecutive cycles, because it clears ``p_valid`` and ``box_ready`` stays low through ``trailer_pulse``. In the cycle of ``trailer_valid`` the mutant therefore shows ``frame_stored`` of the cycle before ``trailer_fire``, and the design shows ``frame_stored`` of the ``trailer_fire`` cycle. ``box_output`` takes ``trailer_word`` into its staging register only in the ``trailer_valid`` cycle. With ``scan_en`` high the staging gate opens in every cycle, but the FIFO is still written only from staged requests.

The two values are always equal. ``frame_stored`` is ``walk_stored`` of the sorter, which changes only at ``swap`` or reset. ``swap`` needs ``deciding_free``, which ``swap`` clears and only ``bank_release`` sets again, two cycles after ``trailer_valid``. The end marker that lets ``trailer_fire`` rise comes from the walk's ``WALK_END`` state, which the walk enters only after the ``swap`` that loaded ``walk_stored``, and the walk offers that marker two cycles after the ``swap`` at the earliest. So no ``swap`` falls between the two cycles that the design and the mutant sample. After a reset ``walk_stored`` is 0 and no trailer is sent until a frame has been swapped in.

Corner places of the kept box
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The write condition of ``b_corner_places`` is unrolled into one condition for each of the four slots, and the mutant ties one of them high. Tied high in slot 0, 1 or 2, the same change fails ``geometry`` at once (scratch copies of the RTL, 24 errors each) and fails 644 to 1,761 of the clipping unit's 4,050 vectors. The survivor is therefore the condition of slot 3, which a copy with that condition tied high also shows: it passes all 4,050 vectors bit for bit.

* Slot 3 is the last corner written in a pair, at step 10. Its value is ``b_corner_place`` of ``u_corner_b``, a function of ``value``, which loads only at steps 6 to 9, and of ``bound_a``, which loads only at ``pair_start``.
* From step 10 to the next ``pair_start`` neither changes, so the extra writes store the value that the slot already holds.
* Between a ``pair_start`` and step 10 of the next pair the slot can take other values, but the plan of the pieces reads the places only from step 11 on (``plan_load``), after the design has written slot 3 again.

Running
~~~~~~~

``tests/run_bench.sh`` builds the bench with Verilator and runs every test, or the tests named on its command line. It prints each run's last line and figures. ``RTL_FILES`` replaces the file list taken from ``design.json`` together with the memory models in ``rtl/models``, which must then be listed in it too, and ``BENCH_ARGS`` adds plusargs to every run. The bench also accepts these plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Use
   * - ``+cases=a,b``
     - Cases for the run in place of its own list
   * - ``+case_dir=DIR``
     - Folder of the case files, ``tests/cases`` by default
   * - ``+sys_ns=X``
     - ``clk_sys`` period in ns
   * - ``+watchdog_ns=X``
     - Watchdog time in ns

Four-state reset check
----------------------

``tests/xcheck/run_xcheck.sh`` (``make xcheck``) simulates the RTL in Icarus with every register starting unknown. From the fourth ``clk_sys`` edge of a reset it samples ``s_head_tready``, ``vox_sync_ack``, ``vox_done_req``, ``scan_out`` and ``m_box_tvalid`` (with ``m_box_tlast`` and ``m_box_tuser`` while valid) at every edge of their clocks, holds ``m_box_tready`` low for 100 cycles after the release, then sends a 3x3 frame with one peak and a handshake on each voxelizer port. Any unknown sample, or a missing trailer, fails it. On a copy whose ``box_output`` valid register had lost its reset it failed with 79 unknown samples of ``m_box_tvalid``.

Coverage
--------

Coverage is measured by ``signoff`` over the twelve bench runs (``make function``, which CI runs). The bar is 90% of the RTL's lines and of its branches. Run at commit 098677d, the bench reached 99.84% of lines (2,531 of 2,535) and 99.89% of branches (1,853 of 1,855), with no exclusion. The lines not reached are the lower clamp of the normalised cosine in ``box_decoder.v`` (lines 292 and 293, taken only when rounding carries the cosine below -1024) and the step from ``WALK_HEAD`` to ``WALK_END`` on ``walk_stop_seen`` in ``candidate_sorter.v`` (lines 420 and 421). No case reaches either.

Scan shift
----------

``tests/scan/run_scan_shift.sh`` (``make scan-shift``) shifts data through every scan chain of a placed or routed database. It writes the netlist from the database with OpenROAD, leaving out fillers, taps and decaps, and builds models of the kit cells that the netlist uses with Yosys ``read_liberty`` from the TT Liberty files. The clock gate uses its own model in ``tb/cells/`` and the macros use ``rtl/models/``.

Before simulating, the script traces each chain back from ``scan_out[k]`` through buffers, inverters and the SI pin of each scan flip-flop until it reaches ``scan_in[k]``. The trace fails when the path differs from ``scan_chains.txt``, which the stitching step writes beside the database, when a flip-flop of the chain is clocked from the other clock port, or when a scan flip-flop is on no chain or on two. SDFHx1 has only a QN output, so the polarity at ``scan_out[k]`` is the parity of the chain length plus the inverters on the path.

The testbench holds ``rst_n`` low for 12 cycles, releases it and then sets ``scan_en``. Both clocks run at 10 ns, ``clk_sys`` a quarter period behind ``clk_core``. Every chain shifts at once on its own clock, each with its own 32-bit LFSR sequence, for twice the longest chain plus 64 shifts. Inputs change and outputs are sampled at falling edges, so a bit driven at falling edge ``n`` must appear at ``scan_out[k]`` at falling edge ``n + L``, where ``L`` is the chain length. Every sample after the chain is full is checked. A run fails on a mismatch, on an unknown or high-impedance sample after the chain is full, on a trace fault, and when a step cannot run or the simulation ends without its verdict.

Verilator builds the simulation by default. It is two-state and starts from random register values, so an unknown can show there only as mismatches. ``SCAN_SIM=icarus`` runs the same testbench four-state, in about four and a half minutes.

``tests/scan/run_broken_chain.sh`` (``make scan-broken-chain``) connects the SI pin of the middle flip-flop of chain 3 to the QN of the flip-flop two places before it, which leaves the chain one stage shorter with the opposite polarity. It fails unless that chain alone fails. On the placed database of the first stitching (chains by location only) chain 3 gave 771 mismatches in 1,531 checked bits and a trace fault, and the other seven chains passed. An SI pin left open in chain 5 gave 1,530 unknown samples at ``scan_out[5]`` in Icarus, and two neighbours swapped in the chain list failed the trace, since a swap keeps the length and polarity that the shift can see.

The simulation has no delays, so shift timing is left to the timing check in ``shift`` mode. Capture with ``scan_en`` low is not tested.

Layout checks
-------------

Three scripts measure what ``signoff`` does not. Each was run on good databases and on bad copies made by ``tests/checks/make_bad_input.tcl``, and ``tests/checks/run_bad_inputs.sh`` (``make check-bad-inputs``) fails if a bad copy passes or a good one fails.

- ``scripts/check_layout.tcl`` reports the utilisation over the L on a placed or routed database (the 50% target binds the scan-inserted netlist, which ``scripts/check_floorplan.tcl`` holds), holds the SLVT share of cells to 35%, and finds any instance, pin, wire, special wire or via inside the notch. Shapes on M1, V1 and M2 may reach 0.054 um past the notch's south wall, where the rail of the row west of the notch ends.
- ``scripts/report_clock_tree.tcl`` gives the clock arrival at every register and macro clock pin per domain, one corner a session, with minimum, mean, maximum and skew for ungated registers, gated registers, port registers and macros, the clock buffer count and the worst clock slew.
- ``scripts/feed_points.tcl`` writes the supply feed points where the top's M8 straps cross the block's M7 pins (``signoff/feed_points-base.toml``, which the sign-off configuration includes) and checks that each committed point lies on an M7 pin of its net.
- ``scripts/check_floorplan.tcl`` traces the eight scan chains from ``scan_in`` to ``scan_out`` and fails on a chain that mixes clocks, ends on a synchroniser's first stage, or misses a flop.
