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
   * - edge parameter ``t`` and its intervals
     - unsigned, 12 fraction bits (1.0 = 4096)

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

The tables bound every operand: ``|ux|, |uy| <= 1,862``, ``|vx|, |vy| <= 815``, ``K <= 1,862 * 815`` and so ``area < 2^23``. The prefilter passes a pair only when the bounds overlap, so ``|cA - cB| <= 5,354`` in each axis (twice the largest half extent of 1,862 + 815). The clipping unit's widths follow from these ranges.

For a pair (candidate ``A``, kept box ``B``) the clipping unit computes the intersection area by Green's theorem: the boundary of ``A ∩ B`` consists of the parts of ``A``'s edges inside ``B`` and of ``B``'s edges inside ``A``. Each edge is clipped against the other parallelogram (Cyrus-Beck), and a clipped edge contributes the fraction ``Δt`` of its length that lies inside, times a constant of the edge. This needs no ordering of intersection points and no vertex list, and every decision about which side of a line a vertex lies on is exact.

Cross products, with ``d = cA - cB`` (17 bits; the prefilter guarantees ``|d| < 2^15``) and ``cross(a, b) = a.x * b.y - a.y * b.x``::

   p1 = cross(d,  vB)    q1 = cross(uB, d)
   p2 = cross(uA, vB)    q2 = cross(uB, uA)
   p3 = cross(vA, vB)    q3 = cross(uB, vA)
   p4 = cross(d,  vA)    q4 = cross(uA, d)
   KA = areaA >> 2,  KB = areaB >> 2

A point ``P = cB + α uB + β vB`` lies in ``B`` when ``|α| <= 1`` and ``|β| <= 1``. In integers ``a(P) = cross(P - cB, vB) = α KB`` and ``b(P) = cross(uB, P - cB) = β KB``. The vertices of ``A`` are ``cA + σ uA + τ vA`` with ``σ, τ`` in ``{-1, +1}``, so::

   a(σ, τ)  =  p1 + σ p2 + τ p3        b(σ, τ)  =  q1 + σ q2 + τ q3     (A's vertices against B, bound KB)
   a'(σ, τ) = -p4 + σ q3 - τ p3        b'(σ, τ) = -q4 - σ q2 + τ p2     (B's vertices against A, bound KA)

Edges run counter-clockwise, as edge ``j`` from vertex ``V_j`` to ``V_(j+1)``, with the vertices ``V0 = (-,-)``, ``V1 = (+,-)``, ``V2 = (+,+)``, ``V3 = (-,+)``. Along edge ``j`` the values change by ``Δa = a(V_(j+1)) - a(V_j)`` and ``Δb`` likewise; these are ``±2p2, ±2q2`` for A's edges 0 and 2, ``±2p3, ±2q3`` for 1 and 3, and for B's edges ``±2q3, ∓2q2`` (0, 2) and ``∓2p3, ±2p2`` (1, 3), taken from the formulas above.

Clipping one edge, with start values ``a0, b0``, changes ``Δa, Δb``, bound ``K`` and ``owner`` (A or B)::

   interval(x0, Δx, K, along):
     if Δx == 0:
       if |x0| < K:  return [0, 4096]
       if |x0| > K:  return empty
       # the edge lies on one of the other box's edge lines
       if owner == B: return empty
       if the other box's edge on that line runs the same way: return [0, 4096]
       return empty
     tm = tparam(-K - x0, Δx)
     tp = tparam( K - x0, Δx)
     return [max(0, min(tm, tp)), min(4096, max(tm, tp))]

   Δt = max(0, min(hi_a, hi_b) - max(lo_a, lo_b))   over interval(a0, Δa, ...) and interval(b0, Δb, ...)

The same-direction rule: on ``a = +K`` the other box's edge runs toward increasing ``b``, so the piece counts when ``Δb > 0``; on ``a = -K`` when ``Δb < 0``; on ``b = +K`` when ``Δa < 0``; on ``b = -K`` when ``Δa > 0``. So an edge shared by both boxes in the same direction counts once, from A, and an edge shared in opposite directions (boxes that only touch) counts from neither. An empty interval gives ``Δt = 0``.

The edge parameter uses a 256-entry reciprocal table::

   tparam(num, den):                     # t = num / den, in Q12, only its value in [0, 4096] matters
     N = |num|, D = |den|,  neg = (num < 0) != (den < 0)
     if N >= D: return neg ? -4096 : 4096
     e  = position of the leading one of D (bit index)
     N' = N shifted by (11 - e): left if positive, right (floor) if negative
     D' = D shifted likewise               # 2^11 <= D' < 2^12
     j  = (D' >> 3) - 256                  # 0 to 255
     t  = rnd(N' * RECIP[j], 15)           # 0 to 4102; the interval clamps it to 4096
     return neg ? -t : t

   RECIP[j] = round(2^24 / (256 + j + 0.5))   # 65408 down to 32800

The intersection area is then, with ``Δt`` of A's edges ``ΔA0..ΔA3`` and of B's edges ``ΔB0..ΔB3``::

   SA = ΔA0 + ΔA1 + ΔA2 + ΔA3,   SB = ΔB0 + ΔB1 + ΔB2 + ΔB3
   acc = KA * SA + KB * SB + q1 * (ΔB0 - ΔB2) - p1 * (ΔB1 - ΔB3)     # exact, Q22
   I   = max(0, rnd(acc, 12))                                         # Q10

A's edges each contribute ``KA Δt``, with ``Δt`` a Q12 fraction of the edge, because every edge of a parallelogram subtends a quarter of its area from its center. B's edges are taken about ``cA`` as well, which adds the ``q1`` and ``p1`` terms. The pair suppresses when ``I > 0`` and ``I * (256 + T) >= T * (areaA + areaB)``, compared exactly.

The table's mantissa has 9 significant bits, so ``t`` is within about 0.2% of the true fraction. The error in ``t`` is relative to a whole edge, and B's edges are taken about ``cA``, so the error of ``I`` scales with the larger box: ``I`` is within about 0.4% of the larger box's area of the true area (3,000 random pairs from the decoder stayed within 0.23%, while one long box over a short one was 2.4% off the short one's area). ``I`` is what the specification defines; the true area is only its target.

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

A clipping unit takes a pair in the cycle in which ``pair_start`` is high and gives ``pair_done`` for one cycle 28 cycles later, with ``pair_suppress`` and ``pair_inter``, so one unit decides one pair every 28 cycles. Its four shared multipliers are 14 by 17 bits, each formed as two registered 14 by 9 halves, and no stage adds more than 26 bits. ``pair_busy`` is high in the cycles between, so a new pair may start in the ``pair_done`` cycle. ``pair_cancel`` in a cycle with ``pair_busy`` high ends the pair without ``pair_done``, and ``pair_busy`` is low from the next cycle.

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

The first synthesis of the whole block, with two clipping units, gave 108,207 cells (12,684 flip-flops) and 12,956 um2 of standard cells, about 22,500 cells of which were each clipping unit. The requirements' 48,000 cells is an estimate, and ``CLIP_UNITS`` is set to the count that comes nearest it, which is one. The workload run of the testbench decided its frames in 21,205 cycles with one unit and in 17,483 with two, both against the limit of 35,000, so one unit meets the throughput. After the clipping unit was re-pipelined to 28 cycles a pair, the one-unit figure is 24,459. With clock gates inferred in synthesis and logic mapped to LVT, the block synthesises to 55,450 cells (run place-3).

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
     - 56,185 (88 clock gates), 55,450 before the sorter change below
   * - Scan-inserted standard-cell area
     - 7,945.9 um2 (50.4% of the free L), 7,867.4 um2 before the sorter change
   * - Die outline ``W`` by ``H``
     - 202.5 um by 202.5 um, with the northeast quarter (101.25 um by 101.25 um) notched out
   * - Die area of the L
     - 30,754.7 um2 (41,006.25 um2 for the bounding square)
   * - Macro area
     - 14,981.1 um2 (23 macros)

One change was made after the freeze. In run signoff-1 the worst setup path (-80.9 ps at SS) ran from ``u_candidate_sorter.read_valid``, which selected the index of the 256-bit bitmap lookup, through a 57-load net to ``evict_was_set`` (runs/loss-1.rst). The sorter now looks up both scores in parallel and ``read_valid`` picks only the result. The bench gives the same figures (24,459 cycles), and the outline stays as frozen, since ``W`` still rounds to 202.5 um.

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
   * - exact pairs, 1,024 at 28 cycles on two units
     - 14,336
   * - per-candidate overhead, 512 at 5
     - 2,560
   * - total without any overlap
     - 31,900

The limit is 35,000 cycles with two units, and its exact-pair share of 14,336 cycles scales by 2 / ``CLIP_UNITS`` (30,221 with three units). We hold one unit to 35,000. With one unit the table's total without overlap would be 46,236, but a suppressed candidate's first pair is with the box that suppresses it in the workload, so its second pair is cancelled, and the prefilter overlaps the previous candidate's pairs. The 1,024 pairs of the table are an upper bound that no walk order reaches, because the first kept boxes have fewer earlier kept boxes to pair with. The workload scene that the model writes has 888 exact pairs per frame: two for each of the 384 suppressed candidates, and 120 between kept boxes whose bounds touch their row neighbours. The input never stalls on this frame: its candidates are far apart, the queue never passes 6 entries, and the second frame's rows arrive long after the first frame's bank was handed over.

Floorplan
---------

The die is a square of side ``W`` with its northeast quarter, ``W/2`` by ``W/2``, given to the voxelizer. The notch has a hard placement blockage, no rows and a routing blockage on every layer. ``flow/size_die.tcl`` sets ``W`` from the synthesised netlist, counting every flip-flop but the four reset synchroniser stages as the SDFHx1 that replaces it, so that the scan-inserted standard-cell area is 50% of the L less the macros. W is rounded up to 2.16 um, so the notch corner falls on a row boundary and on the site grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (run pass-3)
   * - scan-inserted standard-cell area
     - 7,945.9 um2, 10,386 scan flip-flops
   * - macros
     - 14,981.1 um2
   * - ``W``
     - 202.50 um
   * - L area
     - 30,754.7 um2
   * - free area (L less macros)
     - 15,773.6 um2
   * - utilisation
     - 50.4%
   * - strip, by ``W/2``
     - 10.80 um by 101.25 um, 1,093.5 um2 (54.1% with the frozen netlist of run pass-3)

For the next stepping the voxelizer also takes a strip west of the notch, along its full height. The strip gets the notch's treatment: no rows, a hard placement blockage, a routing blockage on every layer and no straps. The rows whose top reaches the notch's south wall end at the strip's west wall. The strip's width is the larger of ``W/20`` and the width that brings the frozen scan-inserted netlist (7,945.9 um2, run pass-3) to 54% of the new L less the macros, put on the site and strap grids. We derive it as follows:

* ``W/20`` is 10.125 um.
* At 54% the netlist needs 7,945.9 / 0.54 = 14,714.6 um2 of free area. The strip then takes 1,059.0 um2 of the 15,773.6 um2, which is 10.46 um over the notch's height of 101.25 um.
* The heatmap row buffers of slot 2 end at x = 90.125 um, and the macros keep their base places, so the strip can be at most 11.125 um wide.
* The only multiple of the M5 strap pitch (2.7 um) between 10.46 um and 11.125 um is 10.8 um. It is also one M7 pitch, two M6 pitches, 200 sites and 225 tracks of the M4 and M5 pins, so the moved wall meets the grid exactly as the notch wall does, and the ``vox_`` pins stay on their tracks.

The strip is therefore 10.8 um wide, with its west wall at x = 90.45 um. The free area becomes 14,680.1 um2 and the utilisation of the frozen netlist 54.1%. The four ``vox_`` pins move west with the walls by the same 10.8 um, so each keeps its offset from the inner corner, and every other pin keeps its base place.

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
