ECO run 6 and sign-off run 6: the full reroute with the flow's dont-use list
============================================================================

Run eco-6 is ``make -f flow/flow.mk eco NUM_CORES=12`` with the ECO stage of this release, on pass 4 (variant ``eco8`` of the build folder, then copied to ``base``). It is eco-4's form (one session, every signal wire routed again, database written before the extraction) with ``set_dont_use`` of the flow's list before HB1 and HB2 are freed. Its repair: 21 cells resized (4 up, 17 to another threshold voltage), 114 hold buffers, 136 cells new or resized, 236 changed nets, legalised with no failure. The router passed the point where eco-5 had stopped with DRT-1231 and converged to 0 markers. In the session::

   after the ECO
   worst slack max 6.18
   worst slack min 5.95

Run signoff-6 (signoff 1.6d, ``--record``, started at commit bff603e) on that layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (eco-4)
     - signoff-6 (eco-6)
   * - setup at SS, func
     - -12.9 ps, 1 endpoint
     - +6.2 ps
   * - hold at FF / SS
     - +4.7 / +28.1 ps
     - +6.0 / +29.5 ps
   * - slew over 320 ps
     - none
     - 19 pins at FF, worst ``_92664_/A`` 324.9 ps
   * - clock skew, port window, clock slew
     - 91.0, 31.0, 52.7 ps
     - 88.2, 30.1, 51.3 ps
   * - verdict
     - SIGNOFF OPEN (slack pending)
     - SIGNOFF FAIL: electrical (the 19 pins), and slack only because the run read the pending slack row, which was removed after it started since nothing failed under it

26 checks pass, among them routing, LVS, DRC, parasitics, clocks, power, IR (2.32%), rtl, gatesim and mutants. The 19 slew pins are listed in ``signoff/pending``; their cause was not read before the release. The own checks pass on this layout (scan flush of all 8 chains, layout, clock tree, feed points), and the routed region densities are 68.9%, 72.9% and 67.1%.
