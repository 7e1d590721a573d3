Strip run 4: the strip's router holds at 10 markers
===================================================

Run strip-4 was ``make -f flow/flow.mk strip-final ROUTE_CORES=12`` from the strip's global route of strip-3's repeat (setup -0.18 ps, hold +5.05 ps, no overflow), beside the sign-off run on eco-3 (four jobs) and short analysis sessions, from 15:25. Its router fell as in strip-2 and then held::

   0th iteration  34,365      1st  8,098      2nd  6,640      3rd  391
   4th iteration  47 -> 19 -> 10, then 10 for every iteration up to the 17th, where it read 16 and 12

It was stopped in its 17th iteration, after 71 minutes, so that the base's ECO could have the machine's memory (each router takes 21 to 26 GB of the 47). The markers of its fifth-iteration report and of strip-2's tenth are of two kinds, the same in both runs:

.. list-table::
   :header-rows: 1

   * - Markers
     - Where
     - Reading
   * - 2 shorts on M3 with the notch's routing obstruction
     - y = 101.25 um (the notch's south wall) at x = 90.9 and 116.96 um, both on net ``_07267_``
     - The net runs 42 um along the wall, from ``u_peak_picker.cand_data[48]`` at x = 75 um to an inverter at x = 117.2 um in the row just under the wall, past two hold buffers in that row. Its M3 ends reach 14 nm into the obstruction. The strip moved the wall's west end from x = 101.25 to 90.45 um, so the row under the wall is longer and fuller than in the base.
   * - 4 M4 spacing and 4 M4 end-of-line markers beside a macro
     - x = 122.66 um, at the west edge of ``u_candidate_sorter.u_list_b0`` and ``u_list_b1``, on nets ``store_rdata_0_0[99]``, ``net24955``, ``net24992``, ``net24996`` (strip-2) and ``net25885``, ``walk_data[82]`` (strip-4)
     - Wires on M4 stop short of the macros' pin edge, within spacing of the macro's obstruction. The southeast region, where the list macros stand, is at 75.8% after global route in the strip against 66.8% routed in the base.

Both kinds come from the strip's denser placement, not from the outline's rules: the base has the same obstruction and macros and routes to zero. Both need the placement of the strip to change (a lower density cap under the wall and in the southeast channel), which means the strip's placement, tree and global route again, and could not run in this session beside the base's ECO. The strip's router therefore stops after 12 iterations (``DETAILED_ROUTE_END_ITERATION`` for the strip in ``flow/config.mk``), and the markers left stand as open items of the strip.
