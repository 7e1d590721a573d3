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
     - ``trucks``, ``borders``, ``zero_threshold``, ``heading_duplicates``, ``table_sweep``, ``tight_pairs``, ``shared_lines``, ``slivers``
     - DR-3, DR-12, DR-14 and R2-2, every entry of the decoder's tables, pairs decided by one unit of ``I``, and prefilter bounds at their outer Q5 units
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
     - 24,459
   * - ``input_stall_cycles``
     - 0
     - 0

All twelve runs passed on that RTL and took under 3 s together. They also passed from three random starts and from all ones (Verilator ``--x-initial unique``). Gate-level simulation and coverage have not been run on this bench yet.

Mutants
~~~~~~~

The first mutant runs left mutants in the clipping unit and the decoder that show only when a pair's verdict lies close to its threshold, or when an overlap lies within the outer 4 Q5 units of a box's x bounds. No earlier case had such a pair, so we added ``tight_pairs``, ``shared_lines`` and ``slivers`` to ``geometry`` and ``large_pairs`` to ``fast_sys``. The twelve runs still pass and take under 3 s together, with 99 us of simulated time in ``geometry`` and 107 us in ``fast_sys``. The random starts have not been repeated since.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - Now
   * - rounding bit of a partial product in ``clip_product_pair``
     - survived
     - caught by ``geometry``
   * - sign of one stored denominator stuck at 0 in ``clip_denominator``
     - survived
     - caught by ``geometry``
   * - bit 2 of a negative ``ux`` inverted before the bounds in ``box_decoder``
     - survived
     - caught by ``geometry``
   * - enable of an edge lane register stuck at 1 in ``clip_edge_lane``
     - survived
     - survived
   * - held value of a product register, bit 17 stuck at 0, in ``clip_product_pair`` (second draw)
     - not drawn
     - survived
   * - read enable of kept-bounds bank 0 stuck at 1
     - survived
     - survived
   * - stored count of the trailer captured on the inverted condition in ``suppressor``
     - survived
     - survived

The first draw now catches 29 of 30 general and 18 of 20 control mutants, against bars of 26 and 14. The second draw (``--seed 2``) catches 29 of 30 and 20 of 20.

The four survivors change state that the ports do not seem to see. Two of them only alter what a clipping-unit register holds while its enable is low, and none of the 780 new pair frames shows a difference. With its read enable stuck, the kept-bounds bank only reads more often, and no case shows a difference either. The trailer takes the deciding bank's stored count, which the sorter holds until ``bank_release``, so a capture one cycle early gives the same value. ``tight_pairs`` starts with a frame of 64 candidates and 312 exact pairs, so the next frame, with 2 candidates, is complete and waiting when the banks swap, and that trailer was still right with the mutant in. A larger set that was generated the same way but not committed (about 2,440 more pair frames, six crowded frames, and 60 frames of 0 to 64 candidates with limits of 1, 3 and 256) did not show them either, in the ``geometry``, ``basic``, ``frames``, ``backpressure`` and ``reset_traffic`` runs. We found no case that shows any of the four at the ports.

Running
~~~~~~~

``tests/run_bench.sh`` builds the bench with Verilator and runs every test, or the tests named on its command line. It prints each run's last line and figures. ``RTL_FILES`` replaces the file list taken from ``design.json``, and ``BENCH_ARGS`` adds plusargs to every run. The bench also accepts these plusargs:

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
