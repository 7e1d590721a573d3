Quay-NMS interface
==================

Quay-NMS takes the detection head's bird's-eye-view maps, one cell per beat, and returns the frame's kept rotated boxes followed by one trailer beat. This note gives everything that can be seen at the ports. The arithmetic behind each output field is in the specification, and the reference model in ``model/quay_model.py`` computes every output beat bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of both domains, active low
   * - ``s_head_tdata``
     - in
     - 128
     - clk_core
     - one cell, or one configuration word
   * - ``s_head_tvalid``
     - in
     - 1
     - clk_core
     -
   * - ``s_head_tlast``
     - in
     - 1
     - clk_core
     - marks the frame's last cell
   * - ``s_head_tuser``
     - in
     - 1
     - clk_core
     - marks a configuration beat
   * - ``s_head_tready``
     - out
     - 1
     - clk_core
     -
   * - ``clk_sys``
     - in
     - 1
     -
     - fusion cluster clock, 800 MHz, unrelated to ``clk_core``
   * - ``m_box_tdata``
     - out
     - 128
     - clk_sys
     - one kept box, or the frame trailer
   * - ``m_box_tvalid``
     - out
     - 1
     - clk_sys
     -
   * - ``m_box_tlast``
     - out
     - 1
     - clk_sys
     - high on the trailer only
   * - ``m_box_tuser``
     - out
     - 1
     - clk_sys
     - high on the trailer only
   * - ``m_box_tready``
     - in
     - 1
     - clk_sys
     -
   * - ``vox_sync_req``
     - in
     - 1
     - async
     - frame-sync request from the voxelizer
   * - ``vox_sync_ack``
     - out
     - 1
     - clk_core
     - frame-sync acknowledge
   * - ``vox_done_req``
     - out
     - 1
     - clk_core
     - frame-done request to the voxelizer
   * - ``vox_done_ack``
     - in
     - 1
     - async
     - frame-done acknowledge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable; 0 in operation
   * - ``scan_in``
     - in
     - 8
     -
     - chains 0 to 6 on ``clk_core``, chain 7 on ``clk_sys``
   * - ``scan_out``
     - out
     - 8
     -
     - tied low in the RTL, driven once the chains are stitched

Both streams follow AXI4-Stream: a transfer happens at a rising clock edge with ``tvalid`` and ``tready`` both high. ``m_box_tvalid`` never falls and ``m_box_tdata``, ``tlast`` and ``tuser`` never change while a beat waits for ``m_box_tready``. The block never waits for ``s_head_tvalid`` with ``s_head_tready`` low on purpose: ready falls only for the reasons listed under `Input flow control`_.

Numbers at the ports
--------------------

Every byte of a cell beat is a signed INT8 as the head writes it. A class heatmap byte ``h`` is turned into an unsigned score ``h + 128`` (0 to 255). Coordinates on the output are signed 16-bit values in grid cells with 5 fraction bits (Q10.5), so 32 is one cell. The cell in column ``c`` and row ``r`` covers x from ``c`` to ``c + 1`` and y from ``r`` to ``r + 1``.

Cell beat
---------

A beat with ``s_head_tuser`` low is a cell. Cells arrive in raster order, row 0 first, column 0 first within a row.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``heat0``
     - class 0 heatmap byte
   * - 15:8
     - ``heat1``
     - class 1 heatmap byte
   * - 23:16
     - ``heat2``
     - class 2 heatmap byte
   * - 31:24
     - ``off_x``
     - center offset in x, 1/128 cell
   * - 39:32
     - ``off_y``
     - center offset in y, 1/128 cell
   * - 47:40
     - ``pos_z``
     - center height, passed through
   * - 55:48
     - ``log_l``
     - log length, index of the length table
   * - 63:56
     - ``log_w``
     - log width, index of the width table
   * - 71:64
     - ``log_h``
     - log height, index of the height table
   * - 79:72
     - ``sin``
     - heading sine
   * - 87:80
     - ``cos``
     - heading cosine
   * - 127:88
     - reserved
     - ignored

Configuration beat
------------------

A beat with ``s_head_tuser`` high is a configuration beat. ``s_head_tlast`` is ignored on it. It is taken only between frames, and the new values apply from the next frame's first cell.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Reset value
   * - 7:0
     - ``thr0``, class 0 score threshold
     - 0 to 255
     - 128
   * - 15:8
     - ``thr1``
     - 0 to 255
     - 128
   * - 23:16
     - ``thr2``
     - 0 to 255
     - 128
   * - 31:24
     - ``iou``, IoU threshold ``T`` as ``T/256``
     - 0 to 255
     - 128
   * - 41:32
     - ``width``, grid columns
     - 3 to 512
     - 512
   * - 57:48
     - ``height``, grid rows
     - 3 to 512
     - 512
   * - 72:64
     - ``limit``, kept boxes at most
     - 1 to 256
     - 256
   * - 127:73, 63:58, 47:42
     - reserved
     - ignored
     -

A configuration beat between frames with a field out of range is dropped whole. It sets the ``bad_config`` bit of the next frame's record, captured at that frame's first cell and then cleared, so the flag appears in that frame's trailer. A configuration beat inside a frame, that is after a frame's first cell and before its last, is dropped without a range check and sets only that frame's ``config_in_frame``. A configuration beat just before a frame's first cell is between frames and applies to that frame.

Frames
------

A frame starts at the first cell after reset or after the previous frame's last cell, and holds exactly ``width * height`` cells of the configuration current at its first cell. Frames are counted, not delimited by ``tlast``: ``tlast`` on any other cell sets ``early_last`` and is otherwise ignored, and a last cell without ``tlast`` sets ``missing_last``. Frames may follow each other with no idle cycle.

At a frame's first cell the block copies the configuration and the frame tag into a frame record. Every later step of that frame (its last-row pass, its candidate bank, its suppression and its trailer) uses this record, so a configuration beat between two frames never changes the earlier one.

Kept-box beat
-------------

Kept boxes come out in the order in which they were kept: descending score, and among equal scores the candidate later in raster order first. Nothing else about the order is free.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - ``cx``, center x
     - signed Q10.5 cells
   * - 31:16
     - ``cy``, center y
     - signed Q10.5
   * - 47:32
     - ``ux``, half-length vector x
     - signed Q10.5
   * - 63:48
     - ``uy``, half-length vector y
     - signed Q10.5
   * - 79:64
     - ``vx``, half-width vector x
     - signed Q10.5
   * - 95:80
     - ``vy``, half-width vector y
     - signed Q10.5
   * - 107:96
     - ``size_z``, box height
     - unsigned Q7.5
   * - 115:108
     - ``pos_z``, the cell's byte
     - signed INT8
   * - 123:116
     - ``score``
     - unsigned 8 bits
   * - 125:124
     - ``class``
     - 0 to 2
   * - 127:126
     - zero
     -

The box's footprint is the parallelogram with corners ``c + u + v``, ``c + u - v``, ``c - u - v`` and ``c - u + v``. ``m_box_tuser`` and ``m_box_tlast`` are low on a kept-box beat.

Trailer beat
------------

Every frame ends with exactly one trailer, even when it keeps nothing, with ``m_box_tuser`` and ``m_box_tlast`` high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tag``
     - the frame tag of the frame record
   * - 16:8
     - ``kept``
     - kept boxes sent for this frame, 0 to 256
   * - 26:17
     - ``stored``
     - candidates in the frame's bank, 0 to 512
   * - 44:27
     - ``peaks``
     - candidates found by the peak picker, saturating at 262,143
   * - 45
     - ``config_in_frame``
     - a configuration beat arrived inside the frame
   * - 46
     - ``early_last``
     - ``tlast`` on a cell that was not the frame's last
   * - 47
     - ``missing_last``
     - the frame's last cell came without ``tlast``
   * - 48
     - ``bad_config``
     - a configuration beat with a field out of range arrived between the previous frame's last cell and this frame's first cell
   * - 49
     - ``done_overflow``
     - a frame-done event was lost, because 15 were already waiting for acknowledge
   * - 50
     - ``limit_hit``
     - the kept count reached the frame's limit, and the rest of its candidates were not examined
   * - 127:51
     - zero
     -

Input flow control
------------------

``s_head_tready`` is a register output, low in these cases and high otherwise:

- during reset, and from the cycle after the reset synchroniser of ``clk_core`` asserts until the cycle after it releases;
- when the candidate queue in front of the sorter held more than 6 of its 16 entries in the previous cycle. Entries leave the queue as the sorter takes them up: two inserts in consecutive cycles and then none for two cycles, one drop a cycle, one eviction every five cycles. Candidates also wait there while the filling bank holds a complete frame that cannot yet be handed to the suppressor. Dense rows of peaks of different classes, or a run of short frames behind a long one, can therefore stop the input;
- when the next cell would be the first cell of a frame's row 1 and the previous frame's last-row pass has not read its last column. The first cell of row 1 is accepted no earlier than edge ``width + 1`` after the edge that accepted the previous frame's last cell, ``width`` being the previous frame's, and one edge later for each cycle in which the pass was held, a hold in the cycle after that last cell included. This stops the input only when the new frame is narrower than the previous one, or when the pass itself was held by a full queue.

The workload frame of the specification never stops the input.

Frame tag and the frame-sync handshake
--------------------------------------

``vox_sync_req`` and ``vox_sync_ack`` form a four-phase handshake. ``vox_sync_req`` is synchronised into ``clk_core`` by two flip-flops, and ``vox_sync_ack`` is the synchronised value, one register later. The 8-bit frame tag is 0 after reset and advances by one, wrapping at 256, for each rise of ``vox_sync_ack``. The tag changes at the edge at which ``vox_sync_ack`` rises, and a frame takes the tag held before the edge that accepts its first cell.

Frame-done handshake
--------------------

Writing a trailer into the output FIFO counts one frame-done event. While events are waiting and both ``vox_done_req`` and the synchronised ``vox_done_ack`` are low, ``vox_done_req`` rises. When the synchronised acknowledge is high, the request falls and one event is taken off the count. The next request waits until the synchronised acknowledge is low again. Up to 15 events wait. A sixteenth is lost and sets ``done_overflow`` in the next trailer that is written. A trailer written in the cycle in which an acknowledged event is taken off is counted, not lost.

Reset
-----

``rst_n`` is low-active and may fall and rise at any time. Each domain has its own synchroniser of two flip-flops that passes both edges of ``rst_n`` on its own clock, so the domain sees the reset as an ordinary synchronous signal (``rst_core`` in ``clk_core``, ``rst_sys`` in ``clk_sys``). The synchronised reset masks ``s_head_tready`` and ``m_box_tvalid`` directly, so both fall in the cycle after the domain's synchroniser asserts, one edge before the registers behind them are reset. A transfer can complete at the edges between ``rst_n`` falling and that point, and the beat is then lost with the rest of the block's contents. Edges below are counted from the first rising edge of the clock after ``rst_n`` changes, as edge 1.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - minimum length of ``rst_n`` low
     - 8 periods of the slower clock, with both clocks running
   * - ``s_head_tready`` low
     - after ``clk_core`` edge 2 or 3 following the fall of ``rst_n``, until ``rst_core`` releases
   * - ``m_box_tvalid`` low
     - after ``clk_sys`` edge 2 or 3 following the fall of ``rst_n``, until a beat is waiting after reset
   * - first transfer on ``s_head``
     - ``rst_core`` releases after ``clk_core`` edge 2 or 3 following the rise of ``rst_n``, and ``s_head_tready`` is high from then on, so the first beat is accepted at edge 3 or 4
   * - ``vox_sync_ack``, ``vox_done_req``
     - low from the edge at which ``rst_core`` acts until the first event after reset

A reset clears every frame, candidate, kept box and waiting FIFO word, the configuration (to its reset values), the frame tag, the frame-done count, and a pending ``bad_config`` or ``done_overflow`` flag. The 8-period minimum covers up to three edges for the synchroniser to assert, one edge of synchronous reset, and the two-stage Gray pointer synchronisers of the output FIFO, which are reset with their own domain, with margin for the two domains releasing in either order. While one domain has released and the other has not, the FIFO is empty on both sides, so nothing crosses: the core side writes nothing until a frame has been decided, and the system side reads only pointers that are both zero. The clocks may have any ratio, and either may stop outside reset. A domain whose clock is stopped is not reset, so both clocks must run during reset.

Scan
----

``scan_en`` high selects the shift path of every scan flip-flop and opens every clock gate. In operation it must be held low. The reset synchronisers are the only registers outside the chains.
