Loss from the tree to the routed layout (pass 2)
================================================

Timing repair in the flow sees placement parasitics only, because repair at global route did not finish (runs/cts-2.rst). This record measures what that costs. The 300 worst setup endpoints at SS and the 100 worst hold endpoints at FF of run signoff-1 were timed again on the database after the tree and its repair (``4_cts.odb`` of pass 2, commit e7b5778) with placement parasitics, one corner per session, and the two slacks compared endpoint by endpoint.

.. list-table::
   :header-rows: 1

   * - Estimate after the tree less routed sign-off slack (ps)
     - setup at SS, 300 endpoints
     - hold at FF, 100 endpoints
   * - median
     - 13.7
     - 20.3
   * - 90th percentile
     - 60.8
     - 30.2
   * - largest
     - 108.9
     - 38.8
   * - endpoints already failing at the estimate
     - 13
     - 17

The largest setup losses are the two sorter paths from ``u_candidate_sorter.read_valid`` (+28.0 ps estimated, -80.9 ps routed). That path drives a 57-load net behind a BUFx5 whose far loads took 145 ps once routed, and ``read_valid`` selected the index of a 256-bit bitmap lookup. The RTL now looks up both indices in parallel and lets ``read_valid`` pick only the result (``rtl/candidate_sorter.v``, commit 2ab10e7). The clipping unit's losses are mostly clock, as runs/cts-5.rst shows.

The flow's setup margin is set from the table: ``SETUP_SLACK_MARGIN = 30`` (ps), with ``TNS_END_PERCENT = 50`` so that the margin reaches more than the worst 5% of endpoints. Hold keeps ``HOLD_SLACK_MARGIN = 15``, below the measured loss, because nearly every scan step is a hold endpoint: the routed pass 2 held 9,132 hold buffers, and in run signoff-1 7,718 of 10,393 SI pins had more than 50 ps of hold slack at FF. The few hold misses with long wires go to the ECO stage. These margins belong to the flow and change no sign-off limit.

The hold endpoints that already failed at the estimate are those where the repair after the tree stopped (RSZ-0064) at -22.7 ps on ``u_row_buffers.heat_data[44]$_DFF_P_/SI``. The ECO stage takes what is left.
