rtl check 5: the committed entries on the new RTL's database after the tree and global route
===========================================================================================

The ``rtl`` check was run alone, four threads at most, on run signoff-11's base database after its global route (``5_1_grt.odb``, commit 8ace4a1), from a scratch copy of ``signoff/quay_nms.toml`` outside the repository whose ``files`` name that run's databases. The database holds the scan chains, the clock tree, the hold buffers and the repairs of the placement, tree and global-route stages.

::

   PASS  rtl          7 of 7 items passed, 433 s
           note: compared only with scan_en = 0
           note: not a full proof: 1461 of 33047 compare points rest on 20000 random cycles
           note: always X in the RTL's random cycles, so not compared there: m_box_tdata[60], ... and 21 more

The figures are those of run rtl-4 on the synthesised netlist: the same 1,461 points rest on random cycles, with the sign copies of the box fields (``m_box_tdata`` first) always X in the RTL's random cycles. Not done: the check on the routed and ECO'd database, which ``make signoff`` runs.

The strip's ``[frozen]`` item was tried the same way on both outlines' global-route databases of run signoff-11 (``--only frozen``, ``start`` the base's ``5_1_grt.odb``). Its ``pins`` item passes, and ``pin_order`` reports the same three changes as on release 1.0's outline: ``s_head_tdata[83]``, ``[105]`` and ``[107]``, whose left-edge neighbours become ``vox_done_req``, ``vox_sync_req`` and ``vox_sync_ack`` although no kept pin moved.
