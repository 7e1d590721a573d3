Clock tree run 5: gate clusters and gated branches balanced
============================================================

This run tried the tree builder's settings on the placed database of pass 2 (``3_place.odb``, commit e7b5778), with the tree alone built in a scratch session (``clock_tree_synthesis`` after ``flow/cts_pre.tcl``, then detailed placement), and judged each tree with ``scripts/report_clock_tree.tcl`` at the slow corner with placement parasitics. The macros are off the tree in these sessions, so no macro row is given. Each session ran on two threads.

In run signoff-1 the worst setup paths into the clipping unit were launched from an ungated leaf at 376 ps and captured at a gated leaf 104 ps earlier (``gen_clip[0].u_clip_unit.u_lane_a.minus_sum[16]``, slack -57.0 ps at SS). The tree builder's log shows the cause. It takes the 88 clock gates as macro sinks and clusters them four at a time over up to 168 um::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 88 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2599 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

.. list-table::
   :header-rows: 1

   * - Tree (slow corner, placement parasitics)
     - stock
     - ``-balance_levels``
     - ``-no_insertion_delay``
     - gate pairs within 30 um
     - gate pairs, gates balanced
   * - register skew (ps)
     - 128.4
     - 128.4
     - 227.4
     - 106.1
     - 72.0
   * - ungated registers, skew (ps)
     - 58.1
     - 58.1
     - 54.9
     - 57.9
     - 57.9
   * - worst gate against the ungated mean (ps)
     - -54.0
     - -54.0
     - +199.5
     - -55.4
     - +44.7
   * - register clock pins above 60 ps
     - 61
     - 61
     - 61
     - 61
     - 0
   * - clock buffers
     - 1,134
     - 1,134
     - 1,088
     - 1,151
     - 1,213

``-balance_levels`` changed nothing, and ``-no_insertion_delay`` put the gated registers 145 ps behind the ungated ones. A cluster size of one for the gates crashed the tree builder in ``writeClockNetsToDb``. Pairs of gates within 30 um (``-macro_clustering_size 2 -macro_clustering_max_diameter 30``) took the skew to 106 ps, but single gates still led the ungated registers by up to 57 ps.

The flow now balances them after the tree (``flow/clock_balance.tcl``, after ``flow/clock_slew.tcl`` in ``flow/cts_post.tcl``). Every gate whose registers arrive on average more than 12 ps before the ungated ones at the slow corner gets BUFx4f buffers ahead of its CLK pin, one per 18 ps of lead, and the search repeats. Three passes added 50 buffers on 28 gates::

   balance pass 0: ungated mean 423.0 ps, 28 early gates
   balance pass 1: ungated mean 423.0 ps, 10 early gates
   balance pass 2: ungated mean 423.0 ps, 0 early gates

The remaining skew comes from the ungated tree itself (57.9 ps) and from a few gates that arrive late (up to 44.7 ps behind the ungated mean, 8 registers), which added buffers cannot help. These settings go into pass 3 (commit 2ab10e7). The figures after routing are in that run's record.
