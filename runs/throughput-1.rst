Throughput run 1: a workload frame in which no exact pair is cancelled
=====================================================================

The model's workload scene (``tests/cases/workload.case``) puts each suppressed candidate's first exact pair with the kept box that suppresses it, so its second pair is cancelled. This run measures a frame of the same class in which no pair is cancelled. Each kept box's score rises along its row, so every suppressed candidate meets first the kept box to its right, which does not suppress it.

Scene
-----

Two back-to-back 512 by 512 frames, configuration 128/128/128, IoU 128, limit 256, every box axis-aligned (``sin`` 0, ``cos`` 127, ``log_l`` 44, ``log_w`` 0, ``off_y`` 0). For ``j`` = 0 to 7 and ``i`` = 0 to 15, with ``R = 32 + 64 j`` and ``C = 8 + 31 i``:

- the kept box at row ``R``, column ``C``, class 0, score ``192 + 4 i + j // 2``;
- row ``R``, column ``C + 2``, class 0; row ``R + 1``, column ``C + 1``, class 1, ``off_x`` 64; row ``R + 1``, column ``C + 3``, class 2; each with a score drawn from 128 to 191 (Python ``random.Random(26)``).

The scene was written by this script, run from the repository's root, into a folder outside it, and the bench read it with ``+case_dir``::

   import random, sys
   sys.path.insert(0, "model")
   import gen_cases as g
   rng = random.Random(26)
   cells = {}
   for j in range(8):
       for i in range(16):
           R, C = 32 + 64 * j, 8 + 31 * i
           common = dict(log_l=44, log_w=0, sin=0, cos=127, off_y=0)
           cells[(R, C)] = g.cell(192 + 4 * i + j // 2, cls=0, off_x=0, **common)
           cells[(R, C + 2)] = g.cell(rng.randint(128, 191), cls=0, off_x=0, **common)
           cells[(R + 1, C + 1)] = g.cell(rng.randint(128, 191), cls=1, off_x=64, **common)
           cells[(R + 1, C + 3)] = g.cell(rng.randint(128, 191), cls=2, off_x=0, **common)
   case = g.Case("workload", "uncancelled workload frame")
   case.config(128, 128, 128, 128, 512, 512, 256)
   case.frame(512, 512, cells)
   case.frame(512, 512, cells)
   case.finish(sys.argv[1])

   BENCH_ARGS="+case_dir=<folder>" bash tests/run_bench.sh workload

The model gives each frame 512 candidates, 128 kept and 864 exact pairs, at most two a candidate.

Result
------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``decide_cycles``
     - Limit
     - ``input_stall_cycles``
   * - ``CLIP_UNITS = 1`` (commit 95e8776)
     - 36,283
     - 53,432
     - 0
   * - ``CLIP_UNITS = 2`` (the same RTL with the parameter changed in a copy)
     - 22,242
     - 35,000
     - 0

Both runs ended with ``BENCH PASS``. The model's own workload scene gives 30,039 and 20,991 cycles on the same RTL.

The same scene on the RTL of commit 0e0e34d, with the clipping unit's carry-save sums and the sorter's one-hot pick word, again gave 36,283 cycles with no input stall, and the model's workload scene again 30,039.
