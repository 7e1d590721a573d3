Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
   * - place-1
     - c66f2ee
     - placement and repair
     - -167.9
     - -45,600
     - +32.7 (SS)
     - not routed
     - not routed
     - 92,004
     - 10,157 (scan-inserted netlist)
   * - place-2
     - 8bda60c
     - placement and repair
     - -5.8
     - -36.6
     - +13.0 (SS)
     - not routed
     - not routed
     - 55,739
     - 7,829 (scan-inserted netlist)
   * - place-3
     - 501dc0e
     - placement and repair
     - -5.5
     - -46.9
     - +30.2 (SS)
     - not routed
     - not routed
     - 55,918
     - 7,847 (scan-inserted netlist)
   * - cts-0
     - 501dc0e
     - clock tree (stopped in hold repair, RSZ-0060)
     - -403.2
     - -31,578
     - not met (12,833 hold buffers, limit reached)
     - not routed
     - not routed
     - not reported
     - not reported
   * - cts-1
     - 16a4fb3
     - clock tree and global route (hold repair at global route stopped as not converging)
     - +0.007 (global route)
     - 0.0 (setup at global route)
     - -27.2 during repair at global route (-65.8 after the tree)
     - 0
     - not routed
     - 74,895 (with taps)
     - not reported
   * - place-4
     - 098677d
     - placement and repair, chains stitched by location
     - not extracted
     - not extracted
     - not extracted
     - not routed
     - not routed
     - 55,813 (placed logic cells)
     - 7,867 (scan-inserted netlist)
   * - cts-2
     - 098677d without the macro clock buffers
     - clock tree (stopped in global route)
     - not extracted
     - not extracted
     - -350.5 (FF) at a scan input behind an overloaded tree net
     - not reached
     - not routed
     - not reported
     - not reported
   * - cts-3
     - 098677d
     - clock tree (stopped in global route)
     - +0.15 (placement parasitics)
     - not extracted
     - -69.7 after repair (6,219 hold buffers)
     - not reached
     - not routed
     - not reported
     - +4.1% by the repair
   * - cts-4
     - cc1b08e without the slew split
     - clock tree and global route (its repair stopped as not converging)
     - +0.06 (placement parasitics)
     - 0
     - -22.7 after repair
     - 0
     - not routed
     - 71,030 (with taps)
     - +3.9% by the repair
   * - signoff-1 (pass 2)
     - 55c1870 (layout), e7b5778 (sign-off)
     - GDS, whole sign-off in func and shift
     - -80.9 (SS, extracted)
     - -3,398
     - -28.0 (FF)
     - 0
     - 167 router markers, 1 deck marker in 89 windows
     - 67,079 placed
     - 9,777 (62.0% of the free L)
   * - eco-1
     - 360ba50
     - ECO on the signoff-1 database (stopped in incremental global route)
     - +0.04 estimated before re-routing
     - 0 estimated
     - +5.0 estimated before re-routing
     - not reached
     - not reached
     - not written
     - not written
   * - cts-5
     - e7b5778 (pass 2 placement), trial sessions
     - clock tree alone, six settings
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 1,213 clock buffers in the kept setting
     - not reported
   * - loss-1
     - e7b5778 (pass 2)
     - pass 2 after the tree against signoff-1
     - 13.7 median loss to routing, 108.9 largest
     - not applicable
     - 20.3 median loss at FF
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - rtl-1
     - 2ab10e7 (synthesis only)
     - rtl check on two synthesised netlists
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 56,185 and 57,684 after synthesis
     - not applicable
   * - signoff-2 (pass 3)
     - 84a2aeb (layout), db53019 (sign-off)
     - GDS, whole sign-off in func and shift
     - -27.2 (SS, extracted)
     - -93.1
     - -12.4 (FF)
     - 0
     - 0 router markers, 0 deck markers in 89 windows
     - 65,600 placed
     - 9,522 (61.5% of the free L)
   * - strip-1
     - 6f7279c, on the base of pass 2
     - strip outline through the tree; global route failed (GRT-0116)
     - +24.5 (placement parasitics)
     - 0
     - +15.0 after repair
     - 376, 371 of it in the southwest corner
     - not routed
     - not reported
     - 53.6% of the strip's free L (pass 2 netlist)
   * - eco-2
     - 33d06c8 (flow/eco.tcl), on pass 3 (variant eco3)
     - ECO session and detailed route (stopped at 847,096 markers)
     - +0.39 estimated
     - 0 estimated
     - +5.1 estimated
     - 0
     - stopped
     - not written
     - not written
   * - signoff-3 (pass 4)
     - f52788c (layout), 383462d (sign-off)
     - GDS, whole sign-off in func and shift
     - -6.1 (SS, extracted)
     - -20.0
     - -7.2 (FF)
     - 0
     - 0 router markers, 0 deck markers in 89 windows
     - see runs/signoff.csv
     - see runs/signoff.csv
   * - strip-2
     - f52788c, on the base of pass 3
     - detailed route (killed at 10 markers, out of memory)
     - -0.18 (global route)
     - -0.18
     - +5.05 (global route)
     - 0
     - not finished
     - not reported
     - 54.1% of the strip's free L
   * - eco-3
     - 089486e, on pass 4
     - ECO to GDS (set aside: database written after extraction)
     - -19.0 (SS, extracted)
     - -19.0
     - +5.96 (FF, in the session)
     - 0
     - 0 router markers; sign-off read 14,215 M2 min-area markers
     - not reported
     - not reported
   * - strip-3
     - 089486e, 15 ps margin at global route; repeat at 5 ps
     - global route
     - -80.9; repeat -0.18 (global route)
     - -928; repeat -0.18
     - +5.14; repeat +5.05
     - 0
     - not routed in this run
     - not reported
     - 54.1% of the strip's free L
   * - strip-4
     - 55e0ea7, from strip-3's repeat
     - detailed route, stopped in iteration 17
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 10 router markers from iteration 4 to 16
     - not reported
     - 54.1% of the strip's free L
   * - eco-4
     - 55e0ea7, on pass 4
     - ECO to GDS, every signal net routed again
     - -12.9 (SS, extracted)
     - -12.9
     - met (FF)
     - 0
     - 0 router markers, routing, LVS and DRC pass
     - not reported
     - not reported
   * - signoff-5 (eco-4)
     - 800945c (sign-off), layout of eco-4
     - GDS, whole sign-off in func and shift, recorded
     - -12.9 (SS, extracted)
     - -12.9
     - +4.7 (FF)
     - 0
     - 0 router markers, 0 deck markers in 89 windows
     - 65,822 placed
     - 9,541.9
   * - eco-5
     - 4851ffe, 800945c, on pass 4
     - ECO keeping untouched wires; router stopped three times (DRT-1231)
     - not reached
     - not reached
     - not reached
     - 0
     - not finished
     - not reported
     - not reported
   * - signoff-6 (eco-6)
     - bff603e (sign-off), ECO stage of 4b8b651 on pass 4
     - GDS, whole sign-off in func and shift, recorded
     - +6.2 (SS, extracted)
     - 0
     - +6.0 (FF)
     - 0
     - 0 router markers, LVS and DRC pass; 19 pins over the slew limit at FF
     - 65,823 placed
     - 9,538.7
   * - strip-5
     - f4096ec with the caps of runs/strip-5.rst, on the base rebuilt from a clean build folder
     - global route, stopped by GRT-0116
     - +22.8 (after the tree)
     - 0 (after the tree)
     - +15.0 (after the tree)
     - 12 (M4 10, M2 1, M6 1)
     - not routed
     - not reported
     - not reported
   * - strip-6
     - 8bbef1a (the wall band alone), on the same base tree as strip-5
     - global route and its repair
     - -73.9 (global route, SS)
     - -327
     - +2.6 (FF)
     - 0
     - not routed
     - not reported
     - not reported
   * - pass 5
     - f4096ec, from an empty build folder
     - GDS (make final, 8 threads, router on 8)
     - +3.5 (global route, SS)
     - 0 (global route)
     - +3.9 (global route, FF)
     - 0
     - 0 router markers
     - not reported
     - not reported
   * - eco-7
     - f450128, on pass 5
     - ECO to GDS, every signal net routed again, slew margin 10%
     - +3.8 (SS, extracted in the session)
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers
     - not reported
     - not reported
   * - signoff-7 (eco-7)
     - 8e99f97 (sign-off), layout of eco-7
     - GDS, whole sign-off in func and shift, recorded: SIGNOFF PASS
     - +3.8 (SS, extracted)
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers, LVS and DRC pass, no slew or capacitance miss
     - 65,839 placed
     - 9,540.1
   * - strip-7
     - f4096ec strip floorplan, on pass 5
     - GDS; router held at 10 markers to its 12th iteration
     - -0.18 (global route, SS)
     - -0.18 (global route)
     - +5.05 (global route, FF)
     - 0
     - 10 router markers (2 M3 shorts, 8 M4)
     - 65,647 placed
     - 9,485.5
   * - signoff-strip-1 (strip-7)
     - f12cc63, layout of strip-7 without ECO
     - GDS, whole sign-off of the strip, recorded: SIGNOFF FAIL
     - -11.3 (SS, extracted)
     - -15.5
     - -2.9 (FF)
     - 0
     - 10 router markers; LVS and DRC pass; 65 slew pins; clock slew 91.1 ps
     - 65,647 placed
     - 9,485.5
   * - release-1, signoff-8 (base)
     - 4ef3488, ``make signoff`` on a clean checkout
     - GDS, ECO, whole sign-off recorded: SIGNOFF PASS
     - +3.8 (SS, extracted)
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers; LVS and DRC pass
     - 65,839 placed
     - 9,540.1
   * - release-1, signoff-strip-2
     - 4ef3488, ``make signoff`` on a clean checkout, first strip ECO
     - GDS, ECO, whole sign-off recorded: SIGNOFF FAIL
     - +2.5 (SS, extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 19 router markers; LVS and DRC pass; 40 slew pins
     - not read
     - 9,496.8
   * - release-2, signoff-9 (base)
     - 14a92fc, ``make signoff`` on a clean checkout
     - GDS, ECO, routed ECO pass (nothing to repair), whole sign-off recorded: SIGNOFF PASS
     - +3.8 (SS, extracted)
     - 0
     - +5.8 (FF)
     - 0
     - 0 router markers; LVS and DRC pass
     - 65,839 placed
     - 9,540.1
   * - strip-8 (try 2)
     - 291bb8c, routed ECO pass on release-1's strip, without the slot rule
     - routed ECO: 1 net split, wall track closed, 12 nets routed again
     - +7.17 (OpenROAD, extracted)
     - 0
     - +8.90
     - 0
     - 17 router markers (M4, list macros' east edge); 0 slew misses
     - 65,762
     - 9,497.3
   * - strip-8 (try 3), signoff-strip-3
     - 45b8310 (pass), 91ac534 (sign-off), on release-1's build folder
     - routed ECO with the slot rule, 14 nets routed again; whole sign-off recorded: SIGNOFF OPEN (28 passed; open: frozen, ``tool:``)
     - +7.2 (SS, extracted)
     - 0
     - +4.6 (SS), +6.9 (FF)
     - 0
     - 0 router markers; LVS and DRC pass; 0 slew misses
     - 65,762
     - 9,497.3
   * - place-5
     - 6e4bcc7
     - placement and repair
     - -4.6
     - -52.2
     - +17.0 (SS)
     - not routed
     - not routed
     - 55,213
     - 7,757 (scan-inserted netlist)
   * - cts-6
     - 6e4bcc7 (place-5's database)
     - clock tree and global route with repair
     - -3.3 (SS, global-route RC)
     - -3.3
     - +25.3 (SS)
     - 0
     - not routed
     - 67,719
     - not reported
   * - rtl-3
     - 6e4bcc7 (place-5's database), entries committed with the record
     - rtl check with every moved register listed
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 55,213 after synthesis
     - not applicable
   * - signoff-10
     - b4286fb (build inputs), 97d32c0 (checks)
     - base detailed route and ECO repair; strip global route stopped
     - -46.2 (SS, extracted, before the ECO)
     - -206.3
     - -6.5 (SS, before the ECO)
     - base 0; strip not converging
     - base 0 router markers
     - 122,187 instances with fill and taps
     - not reported
   * - throughput-1
     - 95e8776
     - bench workload run on a frame in which no pair is cancelled
     - not applicable
   * - rtl-4
     - 8e528ed (synthesised netlist), entries committed with the record
     - rtl check after the restructured sums
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 54,201 after synthesis
     - not applicable
   * - place-6
     - 8e528ed
     - placement and repair
     - -6.0
     - -88.6
     - +16.3 (SS)
     - not routed
     - not routed
     - 54,201
     - 7,686 (scan-inserted netlist)
   * - cts-7
     - d268440 (build inputs)
     - clock tree and global route with repair, twelve threads
     - -32.85 (SS, global-route RC)
     - -357.0
     - -1.15
     - 0
     - not routed
     - 68,162
     - not reported
   * - cts-8
     - d268440 with 0734def's scan hold repair
     - clock tree and global route with repair
     - -45.49 (SS, global-route RC)
     - -295.9
     - +4.18
     - 0
     - not routed
     - 65,460
     - not reported
   * - cts-9
     - d268440, tree from the repaired placement, c8dcdf9's reroute
     - clock tree and global route with repair
     - +1.93 (SS, global-route RC)
     - 0
     - -4.23
     - 0
     - not routed
     - 67,140
     - not reported
   * - strip-9
     - d268440 with 0734def, on cts-8's tree
     - strip placement, tree and global route with repair
     - -52.85 (SS, global-route RC)
     - -562.3
     - +3.65
     - 0
     - not routed
     - 61,771
     - not reported
   * - signoff-11
     - 8ace4a1
     - base routed and through its ECO; strip global route with repair
     - base -17.07 (SS, extracted, after the ECO), strip -2.36 (SS, global-route RC)
     - base -17.07, strip -7.5
     - base +7.05, strip -8.93
     - 0 and 0
     - base 0 router markers
     - base 63,388, strip 61,417
     - not reported
   * - rtl-5
     - 8ace4a1 (signoff-11's global-route database)
     - rtl check, and the strip's frozen item
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 54,201 after synthesis
     - not applicable
   * - signoff-12
     - 9a0140c to 8d83bba (ECO scripts), 8cbdf17 (documents), 8b36230 (the strip's routed ECO pass)
     - both outlines routed with ECO and routed ECO pass; base SIGNOFF PASS (28 checks), strip SIGNOFF OPEN (28 passed, ``[frozen]`` pin order ``tool:``)
     - base +6.73, strip +3.38 (SS, extracted, sign-off)
     - 0 and 0
     - base +8.32, strip +5.07 (FF)
     - 0 and 0
     - 0 router markers on both, LVS and DRC pass
     - base 63,566, strip 62,220
     - base 9,321.6, strip 9,186.9 (sign-off)
