Strip run 7 and strip sign-off run 1: the strip routed at its configuration of strip-2
=====================================================================================

Run strip-7 took the base of pass 5 after its tree (runs/eco-7.rst) through ``flow/strip_floorplan.tcl`` of commit f4096ec (no caps but the southwest corner's), ``make strip-place`` and ``strip-cts`` on six threads, ``strip-global-route`` on three, and ``make strip-final NUM_CORES=8 ROUTE_CORES=12`` alone on the machine's router memory. Global route repeated strip-2 to the last digit: -76.96 ps setup and -9.83 ps hold before its repair, -0.18 and +5.05 ps after it, no overflow. The router went 34,365, 8,098, 6,640 markers in its first iterations and then held at 10 up to its twelfth, the iteration limit, with the same ten markers as strip-2 and strip-4 (``5_route_drc.rpt``):

- 2 M3 shorts of net ``_07267_`` with the notch's routing obstruction at y = 101.25 um, x = 90.76 and 116.93 um;
- 4 M4 spacing and 4 M4 end-of-line markers at x = 122.66 um, the east edge of ``u_list_b0`` and ``u_list_b1``, on ``store_rdata_0_0[99]``, ``net24955``, ``net24992`` and ``net24996``.

The strip's ECO stage was not run on it within this session, for lack of time before the landing.

Run signoff-strip-1 (``signoff run signoff/quay_nms-strip.toml -j 10 --record``, signoff 1.6d, commit f12cc63) on the routed layout ended::

   SIGNOFF FAIL quay_nms-strip (not signed off): 24 passed; failed: routing, slack, clocks, electrical; open: frozen

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause as read
   * - routing
     - the 10 router markers above
     - the strip's placement density at the wall and beside the list macros (runs/strip-4.rst); caps tried in strip-5 and strip-6
   * - setup at SS
     - -11.3 ps, 3 endpoints (``u_suppressor.u_prefilter.bounds[48]`` to ``found``)
     - the loss from global route to extraction; the ECO stage that closes the base was not run
   * - hold at FF
     - -2.9 ps, 3 endpoints (``u_suppressor.d_shape[91]`` to ``u_kept_box`` ``wd_in[91]``)
     - as for setup
   * - slew
     - 65 pins at SS up to 376.0 ps (``_95972_/A``), 36 at FF, against 320 ps
     - no repair after routing; the base's ECO repairs slew with a 10% margin
   * - clock slew at TT
     - 91.1 ps at 26 register clock pins (``u_candidate_sorter.read_slot[1]``), against 60 ps
     - the strip's tree (``flow/strip_cts_post.tcl``) is not sized for slew at its leaves; not yet read further
   * - frozen pin order
     - 3 neighbour changes
     - ``tool:`` row in ``signoff/pending``

Passed, among others: LVS, DRC (deck), parasitics, IR (2.35%), power (144.2 mW), equiv, rtl, gatesim, mutants, frozen logic and pins, placement, macros. Clock skew 81.2 ps; port registers within 42.6 ps of the mean arrival at SS (45.5 ps allowed).

Own checks (``make -k check-layout clock-tree-report check-feed-points density-report scan-shift FLOW_VARIANT=strip``): the flush of all 8 chains, the feed points and the clock-tree report pass; ``check-layout`` fails on the 2 wires and 2 vias of ``_07267_`` in the keep-out (the router's M3 shorts above) and lists the region densities 65.7%, 78.7% and 75.8% as open; the strip is 10.80 um wide and the scan-inserted netlist is 54.1% of the free L. ``make views VARIANT=strip`` passed (abstract read-back passed), and ``make check-pin-order`` found the 284 kept pins equal to the base's. The layout picture is ``runs/strip-7.png``.
