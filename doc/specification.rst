Quay-NMS specification
======================

Quay-NMS is the rotated 3-D box decode and non-maximum suppression unit of the lidar perception chip. It sits behind the NPU's detection head, takes the head's bird's-eye-view maps one cell per cycle, finds the local maxima of three class heatmaps, keeps the best 512 per frame in score buckets, decodes each into a rotated box, and runs greedy suppression with an exact rotated intersection. Kept boxes leave on a stream in the fusion cluster's clock, followed by a trailer per frame. The block is implemented flat in ASAP7 with 23 fakeram macros at 1.1 GHz, in an L-shaped outline whose northeast quarter belongs to the voxelizer.

What is seen at the ports, the stream formats, the handshakes, flow control and reset are in the interface note (``doc/interface.rst``). This document covers the function, the arithmetic, the units and the physical plan. The reference model ``model/quay_model.py`` follows this document bit for bit and produces the expected output of every test case.

Function
--------

For each frame we do the following:

1. Each cell's three heatmap bytes become scores ``s = byte + 128``.
2. A class peaks at a cell when its score is at least the frame's threshold for that class, greater than the class's score in each of the four earlier neighbours in raster order (the three cells above and the one to the left), and at least equal to the class's score in the four later neighbours (right and the three below). Neighbours outside the grid have score 0.
3. A cell with one or more peaking classes yields one candidate, of the peaking class with the highest score. Equal scores go to the lower class number.
4. The candidates are kept in a store of 512, bucketed by score. While the store has room, every candidate is inserted. Once it is full, a candidate whose score is not above the lowest score held is dropped, and one above it evicts the most recently inserted candidate of the lowest score. The frame's bank thus holds the 512 best candidates, equal scores being decided in favour of the earlier one in raster order, except that a later candidate of equal score may have been inserted before the bank filled.
5. The candidates are taken out in descending score and, within one score, most recently inserted first. Each is decoded into a rotated box (below).
6. Greedy suppression: a candidate is kept unless an already kept box of the same frame suppresses it. A kept box ``k`` suppresses candidate ``c`` when their intersection area ``I`` (computed as below) satisfies ``I > 0`` and ``I * (256 + T) >= T * (area_c + area_k)``, with ``T`` the frame's IoU threshold. This is ``IoU >= T/256`` without a division. Only pairs whose axis-aligned bounds overlap are computed; for every other pair ``I`` is 0.
7. When the kept count reaches the frame's limit, the frame's suppression ends and the trailer sets ``limit_hit``, whether or not candidates remain.
8. Kept boxes are sent in the order kept, then the trailer.

Number formats and rounding
---------------------------

All arithmetic is on integers. ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``: round to nearest with halves toward plus infinity, on two's complement. ``>>>`` is an arithmetic shift (floor).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - coordinates, half-axis vectors, bounds
     - signed 16 bits, 5 fraction bits (1 cell = 32)
   * - box height ``size_z``
     - unsigned 12 bits, 5 fraction bits
   * - normalised heading ``cs``, ``sn``
     - signed 12 bits, 10 fraction bits (1.0 = 1024)
   * - cross products, ``K`` (a quarter of the area)
     - signed, 10 fraction bits
   * - area
     - unsigned 32 bits, 10 fraction bits
   * - crossing position ``R`` along a side of the kept box
     - signed, 14 fraction bits of the half side (1.0 = 16384)

Box decode
----------

Inputs are the candidate's column ``col``, row ``row`` and the bytes ``off_x``, ``off_y``, ``pos_z``, ``log_l``, ``log_w``, ``log_h``, ``sin``, ``cos`` (signed).

Center::

   cx = col * 32 + 16 + (off_x >>> 2)
   cy = row * 32 + 16 + (off_y >>> 2)

Sizes come from three 256-entry tables indexed by the byte as unsigned (``b = byte & 255``, taken as the signed value ``v`` of that byte in the formula)::

   HALF_LEN[b] = min(32767, round(8.0 * exp(v / 64) * 32))     # half length, Q5
   HALF_WID[b] = min(32767, round(3.5 * exp(v / 64) * 32))     # half width, Q5
   SIZE_Z[b]   = min(4095,  round(6.0 * exp(v / 64) * 32))     # height, Q5

``round`` here is Python's ``round`` on the double value, and the tables are generated once by ``model/tables.py`` and committed as Verilog case statements with their generator. The largest half length is 1,862 (58 cells), the smallest half width 15.

Heading. The two heading bytes are separate network outputs, so they are scaled to unit length::

   n2 = sin*sin + cos*cos                 # 0 to 32768
   if n2 == 0: cs = 1024, sn = 0
   else:
     k  = the one value in 0..7 with 2^14 <= n2 << (2k) < 2^16
     m  = n2 << (2k)
     i  = m >> 8                          # 64 to 255
     cs = clamp(rnd(cos * RSQRT[i] << k, 7), -1024, 1024)
     sn = clamp(rnd(sin * RSQRT[i] << k, 7), -1024, 1024)

   RSQRT[i] = round(2^17 / sqrt((i + 0.5) * 256))   for i = 64..255 (1020 down to 513)

Half-axis vectors, area and bounds::

   hl = HALF_LEN[log_l], hw = HALF_WID[log_w]
   ux =  rnd(hl * cs, 10)
   uy =  rnd(hl * sn, 10)
   vx = -rnd(hw * sn, 10)
   vy =  rnd(hw * cs, 10)
   K    = ux * vy - uy * vx               # Q10, positive for every table value
   area = 4 * K
   xmin = cx - |ux| - |vx|,  xmax = cx + |ux| + |vx|
   ymin = cy - |uy| - |vy|,  ymax = cy + |uy| + |vy|

The area comes from the rounded vectors, so it is exactly the area of the parallelogram whose corners are compared. The bounds are the exact minimum and maximum of the four corners, so the prefilter drops only pairs with an empty intersection. Bounds overlap when ``xmin_a <= xmax_b``, ``xmin_b <= xmax_a`` and the same in y (closed intervals).

Intersection area
-----------------

The tables bound every operand: ``|ux|, |uy| <= 1,862``, ``|vx|, |vy| <= 815`` and ``area < 2^23``. The step of the ``RSQRT`` table lets the normalised heading exceed 1024 by up to 0.43%, while the clamp keeps ``cs`` and ``sn`` each within ±1024, and the largest ``K`` is 1,530,739 (``log_l`` = ``log_w`` = 127, ``sin`` = -117, ``cos`` = -65), an area of 6,122,956. The prefilter passes a pair only when the bounds overlap, so ``|cA - cB| <= 5,354`` in each axis (twice the largest half extent of 1,862 + 815). The clipping unit's widths follow from these ranges.

For a pair (candidate ``A``, kept box ``B``) the clipping unit works in ``B``'s own frame, in which ``B`` is the square ``|a|, |b| <= KB`` and ``A`` is a parallelogram with integer corners. A point ``P`` has the coordinates ``a(P) = cross(P - cB, vB)`` and ``b(P) = cross(uB, P - cB)``. This map multiplies areas by ``KB``. The intersection area follows from Green's theorem about ``cB``, summed over the parts of ``A``'s edges inside ``B`` and the parts of ``B``'s sides inside ``A``. Every decision about which side of a line a corner lies on, and whether a crossing lies within a side, is exact. Only the positions of the crossings along ``B``'s sides are rounded, to 14 fraction bits of the half side, so the error of ``I`` scales with ``B`` and not with the distance between the centers.

Cross products, with ``d = cA - cB`` and ``cross(a, b) = a.x * b.y - a.y * b.x``::

   p1 = cross(d,  vB)    q1 = cross(uB, d)
   p2 = cross(uA, vB)    q2 = cross(uB, uA)
   p3 = cross(vA, vB)    q3 = cross(uB, vA)
   p4 = cross(d,  vA)    q4 = cross(uA, d)
   KA = areaA >> 2,  KB = areaB >> 2

The corners of ``A`` are ``cA + σ uA + τ vA`` and those of ``B`` are ``cB + σ uB + τ vB``, with ``σ, τ`` in ``{-1, +1}``, numbered ``0 = (-,-)``, ``1 = (+,-)``, ``2 = (+,+)``, ``3 = (-,+)``. Edge ``j`` of ``A`` runs from corner ``j`` to corner ``j + 1``, counter-clockwise, and side ``k`` of ``B`` from corner ``k`` to corner ``k + 1``. Side 0 lies on ``b = -KB``, side 1 on ``a = +KB``, side 2 on ``b = +KB`` and side 3 on ``a = -KB``::

   A's corner (σ, τ) in B's frame:   a = p1 + σ p2 + τ p3     b = q1 + σ q2 + τ q3      inside B when |a|, |b| <= KB
   B's corner (σ, τ) in A's frame:   a' = -p4 + σ q3 - τ p3   b' = -q4 - σ q2 + τ p2    inside A when |a'|, |b'| <= KA

Separation. When the four ``a`` of ``A``'s corners are all ``>= KB``, or all ``<= -KB``, or the same holds for the four ``b``, or for ``a'`` or ``b'`` against ``KA``, the interiors are disjoint and ``I = 0``. Two convex polygons with disjoint interiors always have such a line through an edge of one of them, so this also gives 0 for boxes that only touch.

Crossings. Edge ``j`` crosses the line of side ``k`` when the edge's ``a`` (or ``b``) differs at its two ends and the line's value lies between them, ends included. The position of the crossing along the line, as a fraction ``r`` of ``KB``, is ``num / den`` below. The crossing lies within the side when ``|num| <= |den|``, and only such crossings are used. ``|den|`` reaches 3,497,476, and ``num`` needs 25 bits before that test. With ``s = ±1`` the sign of the line::

   edge 0 (τ = -1), edge 2 (τ = +1):   a = s KB:  num = s q2 + q4 + τ KA,   den = p2
                                        b = s KB:  num = s p2 - q4 - τ KA,   den = q2
   edge 1 (σ = +1), edge 3 (σ = -1):   a = s KB:  num = s q3 - p4 - σ KA,   den = p3
                                        b = s KB:  num = s p3 + p4 + σ KA,   den = q3

These follow from ``cross(a(uA), a(vA)) = KA KB`` and ``cross(a(uA), a(d)) = KB q4`` in ``B``'s frame. The crossing point is ``(s, r)`` on an ``a`` line and ``(r, s)`` on a ``b`` line, in units of ``KB``, held as ``R = ratio(num, den)`` in 14 fraction bits. The edge leaves ``B`` there when its ``a`` (or ``b``) moves toward the line's outer side, that is when the change along the edge has the sign of ``s``, and enters ``B`` otherwise::

   ratio(num, den):                        # |num| <= |den|, den != 0
     N = |num|, D = |den|, neg = (num < 0) != (den < 0)
     if N >= D: R = 16384
     else:
       shift N and D together so that 2^15 <= D' < 2^16   # left if short, right (floor) if long
       seed    = RECIP[(D' >> 7) - 256]                  # about 2^31 / D'
       error   = 2^31 - D' * seed                         # signed, |error| < 2^23
       inverse = seed * 256 + rnd(seed * error, 23)       # one Newton step, about 2^39 / D'
       R = min(16384, rnd(N' * inverse, 25))
     return neg ? -R : R

   RECIP[j] = round(2^24 / (256 + j + 0.5))   # 65408 down to 32800

Pieces. Each edge of ``A`` gives at most one piece, and so does each side of ``B``:

- An edge of ``A`` starts at its first corner when that corner is inside ``B``, and otherwise at its crossing that enters ``B``. It ends at its second corner when that is inside ``B``, and otherwise at its crossing that leaves ``B``. Where several crossings qualify they are the same point (a corner of ``B``), and the one of the lowest side number is taken. An edge that lies on a side's line gives no piece, because that side's piece covers it.
- A side of ``B`` starts at its first corner when that corner is inside ``A``, and otherwise at the crossing where an edge of ``A`` leaves ``B`` through this side. It ends at its second corner when that is inside ``A``, and otherwise at the crossing where an edge enters ``B`` through this side. Ties go to the lowest edge number. A corner of ``B`` is the point ``(σ, τ)``, that is ``R = ±16384`` in both coordinates.
- A piece exists when both its ends exist.

Area. Each piece contributes ``cross(first, last) / KB`` to twice the intersection area. Three kinds of piece are kept apart, so every product is exact::

   whole edge, corner to corner:     W += 2 (KA - q4), 2 (KA + p4), 2 (KA + q4), 2 (KA - p4)   for edges 0 to 3
   corner of A to crossing, or back: M += cross(first, last)         # the corner (a, b) as integers, the crossing in Q14
   crossing to crossing, and sides:  X += cross(first, last)         # both in Q14

   acc = W * 2^28 + M * 2^14 + KB * X      # twice the area, 28 fraction bits
   I   = max(0, rnd(acc, 29))              # Q10, 0 when separated

The pair suppresses when ``I > 0`` and ``I * (256 + T) >= T * (areaA + areaB)``, compared exactly.

Accuracy. Every decision is exact, so the pieces and their ends are those of the true intersection, and only the crossings move, each along its own side. The normalisation to 16 bits moves ``r`` by less than ``2^-15``, the Newton step leaves ``inverse`` within a relative ``4 * 10^-6`` of ``2^39 / D'`` (the seed is within 0.2%), and the final rounding adds ``2^-15``, so each crossing is within ``δ = 6.5 * 10^-5`` of its true place. Every end of every piece lies in the square, so moving one end by ``δ`` along a side changes its piece's ``cross`` by at most ``δ`` (in units of ``KB^2``). Eight pieces with two ends each give ``|2 I - 2 I_true| <= 16 δ KB``, so::

   |I - true area| <= 8 δ KB + 1/2 < areaB / 7,000 + 1

The error is a fraction of the kept box's area, and the union of the pair is at least that large, so the IoU is within ``2 / 7,000 + 2 / areaB`` of the true one (0.13 percentage points at the smallest box, whose area is 1,972). Over 80,000 random pairs of long thin boxes crossing away from their centers, the error before the final rounding stayed below ``areaB / 23,000``. Boxes whose interiors are disjoint always give 0. ``I`` is what the specification defines, and the true area is only its target.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - ``head_input``
     - stream slave, configuration and frame records, row and column counters, frame checks, last-row pass sequencer, ``s_head_tready``
     -
   * - ``row_buffers``
     - three rotating rows of heatmap scores and of regression bytes, two column halves each
     - 6 x 256x32, 6 x 256x64
   * - ``peak_picker``
     - 3x3 windows of the three classes, threshold, best class, candidate and end-of-frame entries into the candidate queue
     -
   * - ``candidate_sorter``
     - 16-entry candidate queue, two banks (list heads, store, occupancy bitmap, record), insert and evict, bank swap, score walk for the decoder
     - 2 x 256x32, 4 x 256x128
   * - ``box_decoder``
     - center, normalised heading, half-axis vectors, area, bounds
     -
   * - ``suppressor``
     - prefilter against four kept banks per cycle with bypass, pair queue, verdict, kept-list writes, trailer request
     - 4 x 64x64 1R1W, 1 x 256x128
   * - ``clip_unit``
     - intersection area of one pair and its keep test; ``CLIP_UNITS`` copies
     -
   * - ``box_output``
     - kept-box and trailer formatting, 8-word asynchronous FIFO to ``clk_sys``, ``m_box`` master
     -
   * - ``voxelizer_handshake``
     - frame-sync and frame-done handshakes, frame tag, done count
     -

A clipping unit takes a pair in the cycle in which ``pair_start`` is high and gives ``pair_done`` for one cycle 36 cycles later, with ``pair_suppress`` and ``pair_inter``, so one unit decides one pair every 36 cycles. It forms the cross products first, then the four denominators' seeds and Newton steps, then the sixteen crossings at two a cycle, while the places of the corners and the plan of the pieces come from comparisons alone. Its two shared multipliers are 17 by 25 bits, each formed as registered 17 by 12 and 17 by 14 bit parts, and every select and load comes from a flip-flop decoded one step ahead. No stage adds more than 31 bits, every sum of three operands is a carry-save stage and one adder, and ``X``, ``M`` and ``acc`` are summed in halves with a registered carry. ``pair_busy`` is high in the cycles between, so a new pair may start in the ``pair_done`` cycle. ``pair_cancel`` in a cycle with ``pair_busy`` high ends the pair without ``pair_done``, and ``pair_busy`` is low from the next cycle.

Wrappers: ``clock_gate`` (ICGx1, test enable on ``scan_en``), ``bit_synchronizer`` (two flip-flops), ``reset_synchronizer`` (two flip-flops), and one wrapper per macro type (``sram_256x32``, ``sram_256x64``, ``sram_256x128``, ``regfile_64x64``) around ``fakeram7_256x32``, ``fakeram_256x64``, ``fakeram_256x128`` and ``fakeregfile_64x64``. The simulation models of the four macros are in ``rtl/models/``; the fakeregfile's shipped model has other ports than its LEF and Liberty.

Every macro reads synchronously: the address is registered at a rising edge and the data appears after that edge (about 240 ps at the slow corner). Every read data bus goes straight into a register before any logic.

Front end
~~~~~~~~~

``head_input`` registers the beat at the port. For a cell it computes the row slot (a counter of rows mod 3 that keeps running across frames), writes the three scores into heatmap slot ``row % 3`` and the eight regression bytes into regression slot ``row % 3`` at column ``col`` (half ``col >> 8``, address ``col & 255``), and reads the heatmap slots of the two rows above at column ``col``. The picker then holds the columns ``col - 2``, ``col - 1`` and ``col`` of rows ``row - 2`` to ``row`` and evaluates the window centered on ``(row - 1, col - 1)``, reading that cell's regression bytes from slot ``(row - 1) % 3`` at ``col - 1``. At ``col = 0`` the window of the previous band's last column, centered on ``(row - 2, width - 1)``, is evaluated with padding on its right; its regression bytes come from slot ``(row - 2) % 3``. Rows above row 0 and below the last row read as score 0.

The last-row pass starts after a frame's last cell, on its own column counter ``p = 0 .. width``. It evaluates the deferred window of row ``height - 2`` at ``p = 0``, the windows centered on ``(height - 1, p - 1)`` for ``1 <= p < width``, and the last window at ``p = width``, reading heatmap slots ``(height - 1) % 3`` and ``(height - 2) % 3`` with score 0 below. It runs while the next frame's row 0 is written into the third slot, which needs no window evaluation, so the two share the picker without conflict. The next frame's row 1 overwrites slot ``(height - 2) % 3``, so ``s_head_tready`` holds back its first cell until the pass has read that slot, at the edge given in the interface note under Input flow control. The pass advances one column per cycle and holds only while the candidate queue is above its threshold.

The picker emits at most one entry per cycle into the candidate queue: a candidate (row, column, class, score, eight regression bytes) or, after the pass's last window, an end-of-frame entry with the frame record and the frame's peak count. Every frame, even one with no candidate, puts exactly one end-of-frame entry into the queue, so frames stay apart however long they wait there. A candidate enters the queue 6 ``clk_core`` edges after the cell that completes its window is accepted, and the end-of-frame entry ``width + 8`` edges after the frame's last cell. When the end-of-frame entry and the next frame's first candidate leave the picker together, the end-of-frame entry is queued first and the candidate one cycle later.

Sorter and banks
~~~~~~~~~~~~~~~~

Each bank has one list macro (256x32, word per score: bits 8:0 head slot, bits 18:9 count), two store macros (256x128, slot ``s`` in macro ``s >> 8`` at ``s & 255``), a 256-bit occupancy bitmap, a count of stored candidates and the frame record. Store word: bits 8:0 column, 17:9 row, 19:18 class, 27:20 score, 91:28 the eight regression bytes in port order, 100:92 link to the next older slot of the same score.

The sorter works on one entry at a time, held in a head register outside the queue's 16 entries. It takes the next entry off the queue whenever the head register is empty, and in the cycle in which it starts an insert or a drop, takes an end-of-frame entry, or ends an eviction. The rates at which entries leave the queue as a result are given in the interface note under Input flow control.

- Insert while the bank holds fewer than 512: read the list word of the score (treated as empty when its bitmap bit is clear), then write the list word ``{count + 1, slot}`` and the store word with the old head as link, into slot number ``stored``, two cycles after the read. Two inserts may read their list words in consecutive cycles, and the second takes the first one's new list word from a forwarding register when the scores are equal. No insert reads in a cycle in which an earlier one writes.
- Bank full, score not above the lowest set bitmap bit: dropped, one cycle, no memory access.
- Bank full, score above the lowest: read the lowest list word (head ``h``), read store ``h`` for its link and the candidate's list word, rewrite the lowest list word with ``{count - 1, link}`` (clearing its bitmap bit when the count reaches 0), then write the candidate into slot ``h``. Five cycles, because the victim's link can be used only after its store read has been registered.
- End-of-frame entry: the bank's record is set and the bank is complete. The next entry waits in the head register until the bank swap, and no other entry leaves the queue.
- Swap: when the filling bank is complete and the suppressor has released the other bank (trailer written), the roles exchange in one cycle and the new filling bank's bitmap and count are cleared.

The walk reads the deciding bank from score 255 down over the set bitmap bits: one list read per score, then ``count`` store reads along the links, two cycles per candidate and three more for each new score, into the decoder. The walk stops early when the suppressor reports that the limit is reached. Either way it ends with an end token, which the decoder passes on, so the suppressor writes the trailer once it has the token and every pair before it is resolved. Boxes that reach the suppressor after the limit are dropped.

Suppressor
~~~~~~~~~~

Kept box ``k`` is stored at bounds bank ``k % 4``, word ``k >> 2`` (bits 15:0 ``xmin``, 31:16 ``xmax``, 47:32 ``ymin``, 63:48 ``ymax``), and at kept-box word ``k`` (bits 15:0 ``cx``, 31:16 ``cy``, 47:32 ``ux``, 63:48 ``uy``, 79:64 ``vx``, 95:80 ``vy``, 127:96 area).

The suppressor decides one candidate at a time and prefilters the next while the current one's pairs run. The prefilter reads word ``w`` of all four bounds banks per cycle and queues every kept index whose bounds overlap. A box kept at cycle ``t`` is written to its banks at ``t``; the candidate being prefiltered then compares against it through a bypass comparator at ``t + 1``, and its verdict waits for that comparison, so a kept box reaches the next candidate within two cycles, inside the five-cycle rule. Pairs go to the first free clipping unit. The first suppressing pair cancels the candidate's remaining pairs. The overlapping words wait in an 8-entry queue, each entry a word and a lane mask, and the scan pauses while more than three entries wait. A kept box without pairs costs about four cycles beyond its scan, and a suppressed candidate about eight beyond its suppressing pair.

The verdict, the kept count (tail pointer) and the bank write enables are formed in one cycle from registered terms only: all pairs resolved, any pair suppressed, limit reached, and at least two free words in the output FIFO (one kept box and a reserved word for the trailer). The trailer needs one free word.

Output
~~~~~~

``box_output`` formats kept boxes and trailers into an 8-word FIFO. Its write side is in ``clk_core``, its read side in ``clk_sys``, with Gray-coded pointers synchronised by two flip-flops and the words read through a multiplexer selected by the synchronised read side. The output register in ``clk_sys`` drives ``m_box_*``.

Unit interfaces
---------------

Internal interfaces use valid and ready unless noted. Widths are given where they are not obvious from the formats above. An end token is a beat with ``walk_valid`` and ``walk_end`` high, or ``box_valid`` and ``box_end`` high, and its data is meaningless. ``walk_ready`` and ``box_ready`` are register outputs.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``peak_picker``
     - ``candidate_sorter``
     - ``cand_valid``, ``cand_eof``, ``cand_data[100:0]`` (store-word layout, link bits zero; for an end-of-frame entry the record), ``queue_above`` (more than 6 entries, registered) back to ``head_input``
   * - ``candidate_sorter``
     - ``box_decoder``
     - ``walk_valid``, ``walk_ready``, ``walk_data[91:0]`` (store word without link), ``walk_end`` (an end token after the frame's last candidate, also for a frame with none); ``walk_record`` and ``walk_stored`` held for the deciding bank until ``bank_release``
   * - ``box_decoder``
     - ``suppressor``
     - ``box_valid``, ``box_ready``, the decoded box (center, vectors, area, bounds, ``size_z``, ``pos_z``, score, class) or the end token ``box_end``
   * - ``suppressor``
     - ``candidate_sorter``
     - ``bank_release`` (one cycle, after the trailer is written), ``walk_stop`` (limit reached)
   * - ``suppressor``
     - ``clip_unit``
     - ``pair_start``, boxes A and B (center, vectors, area), ``iou``; back ``pair_busy``, ``pair_done``, ``pair_suppress``
   * - ``suppressor``
     - ``box_output``
     - ``keep_valid`` with the kept box, ``trailer_valid`` with the trailer fields, ``fifo_free`` (free words seen by ``clk_core``, registered)
   * - ``suppressor``
     - ``voxelizer_handshake``
     - ``done_event`` (one cycle per trailer), ``done_overflow`` back

Frame record
------------

The record is captured at a frame's first cell and travels with it: through the picker, in the end-of-frame entry, in the bank, to the trailer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0, 15:8, 23:16
     - ``thr0``, ``thr1``, ``thr2``
   * - 31:24
     - ``iou``
   * - 41:32
     - ``width``
   * - 51:42
     - ``height``
   * - 60:52
     - ``limit``
   * - 68:61
     - ``tag``
   * - 69
     - ``config_in_frame``
   * - 70
     - ``early_last``
   * - 71
     - ``missing_last``
   * - 72
     - ``bad_config``
   * - 90:73
     - ``peaks``, filled in by the picker at the frame's end

Size and clipping units
-----------------------

The first synthesis of the whole block, with two clipping units, gave 108,207 cells (12,684 flip-flops) and 12,956 um2 of standard cells, about 22,500 cells of which were each clipping unit. The requirements' 48,000 cells is an estimate, and ``CLIP_UNITS`` is set to the count that comes nearest it, which is one. The workload run of the testbench decided its frames in 21,205 cycles with one unit and in 17,483 with two, against limits of 53,432 and 35,000, so one unit meets the throughput. After the clipping unit was re-pipelined to 28 cycles a pair, the one-unit figure was 24,459. With clock gates inferred in synthesis and logic mapped to LVT, the block synthesised to 55,450 cells (run place-3). The clipping unit that works in the kept box's frame takes 36 cycles a pair and is smaller, and the workload run decides in 30,039 cycles with one unit, against 53,432.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the state of the runs place-4 and cts-2 to cts-4. From here an RTL change needs a reason from a report, a review or a failing test, and is recorded with it. The frozen figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``CLIP_UNITS``
     - 1
   * - Cells after synthesis
     - 54,201 (114 clock gates), 55,213 before the sums were restructured, 56,185 before the clipping unit change
   * - Scan-inserted standard-cell area
     - 7,686.4 um2 (50.3% of the free L), 7,756.8 um2 before the sums were restructured, 7,945.9 um2 before the clipping unit change
   * - Die outline ``W`` by ``H``
     - 200.88 um by 200.88 um, with the northeast quarter (100.44 um by 100.44 um) notched out, 201.42 um before the sums were restructured, 202.5 um before the clipping unit change
   * - Die area of the L
     - 30,264.6 um2 (40,352.8 um2 for the bounding square)
   * - Macro area
     - 14,981.1 um2 (23 macros)

Three changes were made after the freeze. In run signoff-1 the worst setup path (-80.9 ps at SS) ran from ``u_candidate_sorter.read_valid``, which selected the index of the 256-bit bitmap lookup, through a 57-load net to ``evict_was_set`` (runs/loss-1.rst). The sorter now looks up both scores in parallel and ``read_valid`` picks only the result. The bench gives the same figures (24,459 cycles), and the outline stayed as frozen, since ``W`` still rounded to 202.5 um.

The second change is the clipping unit's arithmetic. Its earlier mechanism clipped both boxes' edges and integrated the kept box's edges about the candidate's center, so the rounding of each crossing was weighted by the distance between the centers. Two long thin boxes crossing near their ends (``far_crossing`` in doc/verification.rst) got an IoU of 2.47% where the true one is 0.05%, and pairs that do not intersect could get ``I > 0``. The unit now works in the kept box's frame as described under "Intersection area", in 36 cycles a pair. Its netlist is smaller, so ``flow/size_die.tcl`` gives a smaller outline with the same rules.

The third change restructures the worst paths of run signoff-10. After its global route's repair they lay in the clipping unit's corner places (``u_vertex_b.value``, -24.5 ps at placement RC), in the sum of its multipliers' parts (``u_unit1.high_product``, -14.6 ps) and in the sorter's walk bitmap (``pick_word``, -19.7 ps). Every sum of three operands in the clipping unit is now one carry-save stage and one adder, where Yosys had mapped part of each as a ripple chain, and the signs of σ and τ for the corner places come from flip-flops decoded a step ahead, so no decode stands in front of those sums. The bitmap selects its pick word with a one-hot form of the group that its encoder picks, in place of the encoded group number that fanned out over all 256 bits. No value and no cycle changes. The 4,050 unit pairs match the model bit for bit in 36 cycles a pair, and the bench gives the same figures (30,039 cycles for the workload). At placement (run place-6) the repair took 27.6 minutes on four threads and left -6.0 ps, against -4.6 ps in place-5, with ``u_vertex_a.value`` still the worst endpoint, because synthesis maps its final adder partly as a chain. After the tree and global route of run signoff-11, whose tree step also changed (runs/cts-7.rst), the base's worst path is -8.8 ps at global-route RC against -32.9 ps in signoff-10, still in the clipping unit. The routed figures are not yet measured. The scan-inserted area fell by 70.4 um2, which leaves 53.5% of the strip outline at ``W`` = 201.42 um, so ``flow/size_die.tcl`` steps ``W`` down once, to 200.88 um (50.3% at the base, 54.1% with the strip).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
     - Accesses per cycle
   * - heatmap rows
     - fakeram7_256x32
     - 6
     - 3 slots x 2 column halves, scores of classes 0 to 2 in bits 23:0
     - one write (current row), two reads (rows above, other slots)
   * - regression rows
     - fakeram_256x64
     - 6
     - 3 slots x 2 halves, bytes in port order
     - one write, one read (center row)
   * - score lists
     - fakeram7_256x32
     - 2
     - one per bank
     - one read or write
   * - candidate store
     - fakeram_256x128
     - 4
     - two banks of two
     - one read or write per macro
   * - kept bounds
     - fakeregfile_64x64
     - 4
     - bank ``k % 4``
     - one read (prefilter) and one write (keep)
   * - kept boxes
     - fakeram_256x128
     - 1
     - word ``k``
     - one read (pair) or one write (keep); the write wins

All fakeram timing views are typical only. Every timing figure that rests on them is an estimate. The SDC derates the macros' delay arcs by 10% in total (0.90 early, 1.10 late, in place of the 5% of the other cells), and their setup and hold checks carry no derate.

Throughput
----------

The workload frame is 512 by 512 cells with 512 candidates, of which 128 are kept, with at most two exact pairs per candidate. ``decide_cycles`` is measured at the ports: ``clk_core`` periods from the edge that accepts the frame's last cell to the ``clk_sys`` edge at which its trailer is first valid on ``m_box``, rounded up, with ``m_box_tready`` held high. The table counts to the trailer's write into the FIFO; the crossing adds about five cycles.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - last-row pass (513) and sorter drain
     - 600
   * - prefilter, worst order (128 kept first): sum of ``ceil(k/4)``
     - 14,400
   * - exact pairs, 1,024 at 36 cycles on two units
     - 18,432
   * - per-candidate overhead, 512 at 5
     - 2,560
   * - total without any overlap
     - 35,992

The limit is 35,000 cycles with two units, and its exact-pair share of 18,432 cycles scales by 2 / ``CLIP_UNITS`` (53,432 with one unit, 28,856 with three). The table adds its parts as if none overlapped, and with one unit its total would be 54,424, but a suppressed candidate's first pair is with the box that suppresses it in the workload, so its second pair is cancelled, and the prefilter overlaps the previous candidate's pairs. The 1,024 pairs of the table are an upper bound that no walk order reaches, because the first kept boxes have fewer earlier kept boxes to pair with. The workload scene that the model writes has 888 exact pairs per frame: two for each of the 384 suppressed candidates, and 120 between kept boxes whose bounds touch their row neighbours. The input never stalls on this frame: its candidates are far apart, the queue never passes 6 entries, and the second frame's rows arrive long after the first frame's bank was handed over. Measured at the ports, the testbench's workload run takes 30,039 cycles with one unit and 20,991 with two (``CLIP_UNITS = 2`` in a copy of the RTL). A frame of the same class in which no pair is cancelled takes 36,283 cycles with one unit and 22,242 with two (run throughput-1).

Floorplan
---------

The die is a square of side ``W`` with its northeast quarter, ``W/2`` by ``W/2``, given to the voxelizer. The notch has a hard placement blockage, no rows and a routing blockage on every layer. ``flow/size_die.tcl`` sets ``W`` from the synthesised netlist, counting every flip-flop but the four reset synchroniser stages as the SDFHx1 that replaces it. ``W`` is the side at which the scan-inserted standard-cell area fills 50% of the L less the macros, rounded to 0.54 um so that the notch corner falls on a row boundary and on the site grid. The strip below is 10.8 um wide whatever ``W`` is, so where the rounded side leaves the netlist under 54% of the strip outline's free area, the script steps ``W`` down the grid until it reaches 54%, and stops with an error if the base is then more than one point over its 50%. With the committed netlist the rounded side, 201.42 um, gives 53.5% with the strip, so the script steps once, to 200.88 um. The die's bounding square may not exceed 41,006.25 um2 (``signoff/quay_nms.limits.toml``), so ``W`` is at most 202.5 um. The script leaves out the 461 tie cells (20.2 um2) that the floorplan step adds. The layout checks count them. ``scripts/check_floorplan.tcl`` reads 50.4% at the base, and with the strip the same count gives 54.3%, which ``scripts/check_layout.tcl`` has not yet measured on this outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (run place-6)
   * - scan-inserted standard-cell area
     - 7,686.4 um2, 10,217 scan flip-flops
   * - macros
     - 14,981.1 um2
   * - ``W``
     - 200.88 um
   * - L area
     - 30,264.6 um2
   * - free area (L less macros)
     - 15,283.5 um2
   * - bounding square
     - 40,352.8 um2
   * - utilisation
     - 50.3% (50.4% with the tie cells)
   * - strip, by ``W/2``
     - 10.80 um by 100.44 um, 1,084.8 um2 (54.1% with the same netlist, 54.3% with the tie cells)

For the next stepping the voxelizer also takes a strip west of the notch, along its full height. The strip gets the notch's treatment: no rows, a hard placement blockage, a routing blockage on every layer and no straps. The rows whose top reaches the notch's south wall end at the strip's west wall. The strip is 10.8 um wide (``flow/strip_width.tcl``). That width is at least ``W/20``, brings the frozen scan-inserted netlist (7,686.4 um2, run place-6) to 54% of the new L less the macros, and lies on the site and strap grids. We derive it as follows:

* ``W/20`` is 10.044 um.
* At 54% the netlist needs 7,686.4 / 0.54 = 14,234.1 um2 of free area. The strip then takes 1,049.4 um2 of the 15,283.5 um2, which is 10.45 um over the notch's height of 100.44 um.
* The heatmap row buffers of slot 2 end 1 um west of ``W/2 - W/20``, at x = 89.396 um, and the macros keep their base places, so the strip can be at most 11.044 um wide.
* The only multiple of the M5 strap pitch (2.7 um) between 10.45 um and 11.044 um is 10.8 um. It is also one M7 pitch, two M6 pitches, 200 sites and 225 tracks of the M4 and M5 pins, so the moved wall meets the grid exactly as the notch wall does, and the ``vox_`` pins stay on their tracks.

The strip is therefore 10.8 um wide, with its west wall at x = 89.64 um. The free area becomes 14,198.7 um2 and the utilisation of the frozen netlist 54.1% (54.3% with the tie cells). The four ``vox_`` pins move west with the walls by the same 10.8 um, so each keeps its offset from the inner corner, and every other pin keeps its base place.

The macros stand R0 or MY only, because every fakeram has its signal pins on its left edge on M4. They stand in mirrored pairs facing a shared channel, at the arms' outer ends, so the logic keeps contiguous bands next to the elbow.

.. list-table::
   :header-rows: 1

   * - Region
     - Macros
     - Logic
   * - northwest arm
     - twelve row buffers in two tiers of three pairs (regression MY, heatmap R0), flush with the north and west edges, clear of the strip
     - picker and ``head_input`` in the band along the arm's south side
   * - elbow (southwest quarter)
     - kept boxes and the four bounds banks just southwest of the inner corner
     - suppressor, clipping unit, ``box_output``
   * - southeast arm
     - both banks' store pairs at the east end, flush with the south edge, and the two list macros west of them
     - sorter and decoder, reaching back to the elbow

Pins are on M4 (west edge and notch west wall) and M5 (south edge and notch south wall): ``s_head_``, ``clk_core`` and ``rst_n`` on the west edge beside the picker band, ``m_box_``, ``clk_sys`` and ``scan_`` on the south edge at the elbow end, ``vox_sync_*`` on the notch's west wall and ``vox_done_*`` on its south wall. The north and east edges carry no pins.

Signals use M1 to M7. The grid has M1 and M2 rails, M5 straps at 2.7 um, M6 at 5.4 um and M7 at 10.8 um, with the block's supply pins on the vertical M7 straps. M8 and M9 are left to the top. Macros join the grid through M4 to M5.

Clocking
--------

``clk_core`` (0.909 ns) and ``clk_sys`` (1.25 ns) are unrelated. Each domain has a two-stage reset synchroniser. The crossings are the output FIFO's Gray pointers through two-stage synchronisers, its words, read through a multiplexer selected by the synchronised side, the reset into each domain, and the two voxelizer inputs. Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of 0.9 ns, with ``set_false_path -hold``.

Clock gates come from Yosys ``clockgate`` in synthesis, one ICG for every group of four or more flip-flops that share an enable and have no reset (88 in run place-3, whose port registers are kept off the gates), plus the ``clock_gate`` wrapper in ``box_output``. Registers with a synchronous reset are never gated, so a reset always reaches them. Port registers of both streams carry a reset or a feedback path and are not gated. Every ICG's test enable is ``scan_en``.

The ``clk_core`` tree is planned from a trunk from the west pin toward the L's centroid, with the SRAM clock pins joined to the register tree after clock tree synthesis and every gated net balanced by the tree builder. The ``clk_sys`` tree stays near its south-edge pin. Neither tree is built yet.
