Sign-off run 12: ``make signoff`` with the routed ECO pass repairing timing on the extracted wires
================================================================================================

Commit 9a0140c was cloned into an empty folder, its ``build/`` made a link to an empty folder, and ``make signoff``
started at 04:44:33 UTC. Its build inputs up to the base's route are those of run signoff-11 (commit 8ace4a1); it
adds the routed ECO pass's timing repair on the extracted parasitics and stage markers that count each ECO script
only for the stages that read it (commit 9a0140c). Before the base's ECO began, the clone was moved to commit
8ed64d1, which frees the SDFH scan flops for sizing in both ECO scripts. Only the ECO stages read those scripts,
so the stages that had finished kept their markers.

The routed ECO pass stopped with DRT-1231 (below). The run was then stopped at 08:38, while the strip's route was
starting, the clone moved to commit 8d83bba, and ``make signoff-resume`` started at 08:39:34. It kept the five
finished stages (base global route, base route, base ECO, strip tree, strip global route) and built the routed
ECO pass again from the copy of the database taken before it.

That session ended while the strip's route was running. In the next, the clone was moved to commit 8cbdf17 (documents
only) and ``make signoff-resume`` started at 10:24:18 in the same build folder. It kept the six finished stages,
ran the base's checks again with the same results, and built the strip's route, ECO and routed ECO pass. The
strip's sign-off then failed on one register's clock arrival (below). Commit 8b36230 taught the routed ECO pass to
move such a register to another leaf of the tree; the clone was moved to it, and the strip's routed ECO pass was run
again by hand from the copy taken before it (``make eco-route FLOW_VARIANT=strip NUM_CORES=12``), followed by the
strip's own checks, sign-off, views and the pin-order comparison, as ``scripts/signoff.sh`` runs them. The stage
markers in ``build/signoff_steps/`` were not updated by that step, so the base's and the strip's routed ECO passes
are not yet recorded at commit 8b36230.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Start (UTC)
     - End (UTC)
     - Minutes
     - Result
   * - base_global_route
     - 8
     - 04:44:33
     - 05:51:08
     - 67
     - done; CI's ``make test`` ran beside it for 20 minutes
   * - base_final (detailed route, fill, report, GDS)
     - 8
     - 05:51:08
     - 07:26:18
     - 95
     - done, 0 router markers
   * - strip_tree, beside base_final
     - 6
     - 05:51:08
     - 06:07:36
     - 16
     - done
   * - strip_global_route, beside base_final
     - 3
     - 06:07:36
     - 06:36:08
     - 29
     - done, no overflow
   * - base_eco (commit 8ed64d1)
     - 12
     - 07:26:18
     - 08:30:42
     - 64
     - done, 0 router markers
   * - base_eco_route, first try (commit 8ed64d1)
     - 12
     - 08:30:42
     - 08:37:57
     - 7
     - failed: DRT-1231
   * - base_eco_route (commit 8d83bba, resume)
     - 12
     - 08:39:34
     - 09:24:54
     - 45
     - done, 0 router markers
   * - base own checks, sign-off (``-j 4``), views, four-state reset check, bad inputs, beside strip_final
     - 4 to 8
     - 09:24:54
     - 10:02:17
     - 37
     - all passed but the bad-input check (two misses, below)
   * - strip_final, stopped by the end of the session
     - 12
     - 09:24:54
     - about 10:10
     -
     - router 29,306 then 5,699 markers in its first two iterations
   * - base own checks, sign-off, views, four-state reset check, bad inputs (resume at 8cbdf17)
     - 4 to 8
     - 10:24:18
     - 11:08:32
     - 44
     - all passed; SIGNOFF PASS quay_nms-base with the same figures
   * - strip_final (resume at 8cbdf17)
     - 12
     - 10:24:18
     - 11:38:16
     - 74
     - done, 0 router markers
   * - strip_eco
     - 12
     - 11:38:16
     - 12:49:45
     - 71
     - done, 0 router markers
   * - strip_eco_route
     - 12
     - 12:49:45
     - 13:31:56
     - 42
     - done, 0 router markers
   * - strip own checks, sign-off (``-j 12``), views, pin-order comparison
     - 12
     - 13:31:56
     - 13:53:18
     - 21
     - sign-off FAIL on ``clocks`` (one port register), OPEN on ``[frozen]``; the rest passed
   * - strip routed ECO pass again (commit 8b36230, by hand)
     - 12
     - 14:09:11
     - 14:53:07
     - 44
     - done, 0 router markers
   * - strip own checks, sign-off (``-j 12``), views, pin-order comparison
     - 12
     - 14:53:07
     - 15:14:32
     - 21
     - SIGNOFF OPEN quay_nms-strip: all passed but the ``[frozen]`` pin-order item (``tool:``)

What the tools said
-------------------

Up to the base's route every figure repeats run signoff-11 (``runs/signoff-11.rst``): placement repair, the tree's
105 and 468 hold buffers at +2.50 ps setup and +5.03 ps hold, the global route's repair to -8.82 ps setup, +4.15 ps
hold and TNS -58.51 ps, the detailed router's 24,899, 4,093, 3,678, 143 and 0 markers, and -108.89 ps setup, -3.61 ps
hold, TNS -588.40 ps and 55 slew misses with extracted parasitics before the ECO. The strip's tree (2 and 168 hold
buffers, +17.07 ps) and global route (no overflow, -2.36 ps setup, -8.93 ps hold, TNS -7.48 ps after its repair)
repeat it too.

::

   base ECO repair         repair_design: 12 slew misses, 2 resizes, 14 buffers in 12 nets; repair_timing:
                           -25.95 -> +10.85 ps by its estimate, 20 resizes (4 up, 16 threshold voltage), 3 pin swaps;
                           164 hold buffers; 199 cells new or resized, 375 nets changed
   base ECO route          every signal wire routed again: 25,339, 4,279, 3,296, 119, 4, 1, 1, 0 markers (54 minutes)
   base after the ECO      -19.67 ps setup (TNS -19.67 ps, u_box_decoder.input_data[75]), +8.71 ps hold, no slew,
                           capacitance or clock-slew miss, at SS with extracted parasitics
   base routed ECO pass    2 setup endpoints below its 3 ps margin; 2 threshold-voltage swaps, +6.68 ps by its
                           estimate; 7 nets routed again
     first try             DRT-1231 on u_candidate_sorter.u_fill_bitmap.bits[188]$_SDFF_PN0_/SE, 2 minutes into the
                           router's first pass; that pin's net kept its wires
     second try            the pass of 8d83bba read the pin from its log, removed the wires of its net (net16120)
                           and ran the router again: 711, 672, 671, 9, 1, 1, 0 markers
   base after the pass     +6.73 ps setup, +8.32 ps hold, TNS 0, no slew or capacitance miss, 0 router markers

The routed ECO pass's estimate (+6.68 ps) and its routed, extracted result (+6.73 ps) agree, because it routes again
only the nets that its repair changed; the ECO stage, which routes every signal net again, estimated +10.85 ps and
read -19.67 ps once routed (+6.4 and -17.07 ps in signoff-11).

The pass's router began at 711 markers, 224 M1 and 446 M2 spacing markers among them, where the ECO stage's database
had none. The pass also adds an M2 obstruction on the notch's south-wall track (``flow/eco_route.tcl``, "The wall's M2
track"), made for the strip's markers there; whether the base's wires on that track account for the M2 markers was
not checked, and the M1 markers' cause was not traced. All of them went in the router's third iteration.

Scan flops: after global route the base holds 139 SDFH flops larger than x1 (51 SDFHx2, 88 SDFHx4), sized by the
placement repair step, which does not apply the flow's dont-use list. The ECO stage sized four more and the routed
ECO pass swapped one flop's threshold voltage. ``queue_read_pointer[1]``, whose SDFHx1 launches the paths that missed most after routing, stayed an SDFHx1. On the
routed database before the ECO, the worst of those paths (-108.9 ps, to ``head_data[23]``) spends 175.3 ps from the
output of ``place15595``, a BUFx10 driving 97 loads and 83.0 fF, to the output of the NAND2 that it feeds; after
global route the same tree's worst path spent 91.4 ps there (48.8 ps of wire and 42.6 ps of gate). After the ECO
stage these paths no longer held the worst slack; which of its changes mended them was not traced.

Base: sign-off and checks
-------------------------

``signoff run signoff/quay_nms.toml -j 4 --record`` (signoff 1.6d) on the base's database after the routed ECO pass
ended::

   SIGNOFF PASS quay_nms-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_decide_cycles=30039 bench_input_stall_cycles=0 synth_cells=54178 die_area_um2=40353
   core_area_um2=39490 cell_area_um2=9321.6 wire_length_um=4.296e+05 power_mw=145.12 period_ns=0.909
   setup_slack_ns=0.006732 hold_slack_ns=0.00832 timed_endpoints=44556 exceptions=13 excepted_endpoints=524
   max_delays_ns=0.9

Its items, as its report gives them: setup +6.73 ps at SS (``u_unit1.factor[5]`` to ``high_product[26]``), +173.6 ps
at TT, +252.4 ps at FF; hold +27.4 ps at SS, +14.9 ps at TT, +8.3 ps at FF; shift setup +449.2 ps at SS; port
registers within 34.7 ps of the mean arrival at SS (45.5 ps allowed); clock pin slew 51.5 ps at TT (60 ps); worst
slew 301.7 ps at SS (320 ps) and capacitance 18.8 fF (23.0 fF); IR drop 2.03% on VSS and 2.26% on VDD (3%); 0 router
markers, opens or shorts; DRC 0 violations of 258 rules; LVS clean. The rtl check passed with the narrowed
``[[retimed]]`` entries and rested 1,461 of 33,047 compare points on 20,000 random
cycles, as in run rtl-5. Three mutants survive, the three that doc/verification.rst argues (25, 102 and 104).

The own checks passed: ``check-layout`` (no cell, pin, wire or via in the keep-out; 9,321.6 um2 of cells, 61.0% of
the free L; SLVT 8.0% of cells), ``clock-tree-report`` (port registers within +36.1 ps of the registers' mean at SS,
macros +23.2 ps after it), ``check-feed-points`` (140 VDD and 131 VSS points on the M7 straps), ``density-report``
(northwest 70.8%, elbow 74.3%, southeast 66.0%, above the plan's 60%: ``floorplan_density`` in ``signoff/pending``) and
``scan-shift`` (all 8 chains, no mismatch). ``make views VARIANT=base`` passed with the abstract's read-back (19 M7
straps for each supply); its figures are in doc/integration.rst, "Views". The four-state reset check passed.

``make check-bad-inputs`` missed two of its cases: the maker of the ``chain_crossed`` input looked for chain 7's first
flop on the ``scan_in[7]`` net itself, and the placement repair, whose result the tree step now reads, puts buffers
and hold buffers after the scan_in ports, so the maker found none and the check that depends on it had no input.
Commit 9da8806 makes the maker follow buffers and hold buffers to the first scan flop; ``make check-bad-inputs`` on
the same build folder then gave "every bad input failed and every good input passed", with ``chains_crossed`` failing
as it must ("chain 6: 2 scan loads after ...; chain 7: 0 scan loads after scan_in"). The run's own status stays 1
for that miss.

Strip
-----

Route and ECO, at commit 8cbdf17::

   strip route             29,306, 5,699, 4,842, 234, 6, 4, 4, 0 markers; -19.14 ps setup and -11.70 ps hold with
                           extracted parasitics before the ECO
   strip ECO repair        repair_timing: -19.14 -> +12.54 ps by its estimate, 17 resizes (4 up, 13 threshold
                           voltage); 771 hold buffers for 754 endpoints under the margin, most of them scan inputs
   strip ECO route         every signal wire routed again: 30,576, 5,999, 5,079, 213, 23, 7, 7, 0 markers (62 minutes)
   strip after the ECO     -16.89 ps setup (TNS -22.84 ps), +5.11 ps hold, 35 slew misses on one net (net26845, a
                           BUFx10 with 78 sinks, up to 378 ps at SS)
   strip routed ECO pass   net26845 split in two; 2 threshold-voltage swaps, +4.31 ps by its estimate; 8 nets
                           routed again: 818, 697, 696, 23, 0 markers, no DRT-1231
   strip after the pass    +3.38 ps setup, +5.07 ps hold, TNS 0, no slew or capacitance miss

``signoff run signoff/quay_nms-strip.toml -j 12 --record`` on that database ended ``SIGNOFF FAIL quay_nms-strip
(not signed off): 27 passed; failed: clocks; open: frozen``. Setup +3.38 ps at SS, hold +5.07 ps at FF, slew
312.3 ps at SS (320 ps), IR drop 2.30% on VDD, 144.9 mW, 0 router markers, DRC and LVS clean, rtl and mutants
passing. The ``clocks`` check failed on one register at every corner::

   port_skew/func/SS/clk_core  0.051545 ns (at most 0.04545), u_candidate_sorter.queue_write_pointer[3]$_SDFFE_PN0P_/CLK
                               at 0.4143, mean 0.3628; 1 of 125 port registers over

``queue_write_pointer[3]`` is the first flop of scan chain 5, so ``func``, which times ``scan_in[5]``, counts it as
a port register. Its leaf buffer, ``clkbuf_leaf_24_clk_core_regs`` at (75.3, 100.7) um by the notch's elbow, is fed
from ``clkbuf_4_3__f_clk_core_regs`` at (73.0, 25.7) um, 75 um south of it: the strip's tree gave that branch nine
leaf buffers and two macro buffers between y = 91 and 200 um. The wire brings the leaf's input slew to 189 ps at SS
and 61 ps of wire delay, so its 20 registers arrive about 53 ps after the mean of all ``clk_core`` registers. The
other 19, the two stages of the ``vox_sync_req`` synchronizer among them, are not port registers to sign-off, and their paths met timing. The project's ``make clock-tree-report``, which counts only
the stream ports' registers as port registers, did not see it (worst port register -26.6 ps from the mean).

Commit 8b36230 adds a step to the routed ECO pass (``flow/eco_route.tcl``, "Port registers' clocks"): a register
that a budgeted input reaches, or that reaches a budgeted output, through gates alone, and whose clock arrives more
than 40 ps from the mean of all ``clk_core`` registers at SS, moves to the ungated leaf net within 25 um whose
registers' mean arrival lies nearest the mean, before the pass repairs timing. A dry run of that step's plan (its procedure
sourced into a session with the SS libraries, ``constraints/func.sdc`` and the pass's extracted parasitics) found
no register to move on the base's database before its routed ECO pass, nor on its final database (251 port
registers, 0 moves), so the base's pass at 8b36230 is expected to keep the base as signed off above; that pass has
not been run again.

The strip's routed ECO pass at 8b36230, from the copy taken before it::

   port register clock     queue_write_pointer[3] at +53.3 ps from the mean moves from clknet_leaf_24_clk_core_regs
                           to clknet_leaf_30_clk_core_regs (its registers -0.0 ps from the mean); hold -50.79 ps
                           by the estimate, on the scan path to the next flop of chain 5
   timing repair           2 threshold-voltage swaps, 3 hold buffers; +4.31 ps setup, +5.11 ps hold by its estimate
   route                   14 nets routed again: 865, 696, 696, 20, 0 markers, no DRT-1231
   strip after the pass    +3.38 ps setup, +5.07 ps hold, TNS 0, no slew or capacitance miss

``signoff run signoff/quay_nms-strip.toml -j 12 --record`` (signoff 1.6d) on the strip's database after that pass
ended::

   SIGNOFF OPEN quay_nms-strip (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels,
   faults, record
   figures: bench_decide_cycles=30039 bench_input_stall_cycles=0 synth_cells=54178 die_area_um2=40353
   core_area_um2=39490 cell_area_um2=9186.9 wire_length_um=4.4662e+05 power_mw=144.95 period_ns=0.909
   setup_slack_ns=0.003379 hold_slack_ns=0.005071 timed_endpoints=44556 exceptions=13 excepted_endpoints=524
   max_delays_ns=0.9

Its items: setup +3.38 ps at SS (``list_capture_1[16]`` to ``u_fill_bitmap.group_any[6]``), +163.8 ps at TT, +240.6 ps
at FF; hold +15.6 ps at SS, +13.8 ps at TT, +5.07 ps at FF; shift setup +432.2 ps at SS; port registers within 24.7 ps
of the mean arrival at SS (45.5 ps allowed; ``queue_write_pointer[3]`` no longer the worst); clock pin slew 57.1 ps at
TT (60 ps); worst slew 312.3 ps at SS (320 ps) and capacitance 18.1 fF (23.0 fF); IR drop 2.05% on VSS and 2.30% on
VDD (3%); 144.9 mW; 0 router markers, opens or shorts; DRC 0 violations of 258 rules; LVS clean. The rtl check passed
with 1,461 of 33,047 compare points on random cycles, as on the base; the mutants check caught 29 of 30 and 18 of 20,
with the three argued survivors (25, 102, 104).

The own checks passed on that database: ``check-layout`` (no cell, pin, wire or via in the keep-out or the strip;
strip 10.80 um wide; 9,186.9 um2 of cells, 64.7% of the free L; the scan-inserted netlist 54.3% of the free L with the
strip; SLVT 7.9% of cells; the ``vox_`` pins on the moved notch walls), ``clock-tree-report`` (stream port registers
within -26.5 ps of the registers' mean at SS; macros +29.6 ps after it, from +0.3 to +79.3 ps), ``check-feed-points``
(135 VDD and 127 VSS points), ``density-report`` (northwest 68.2%, elbow 78.9%, southeast 75.7%, above the plan's 60%:
``floorplan_density`` in ``signoff/pending``) and ``scan-shift`` (all 8 chains, no mismatch). ``make views
VARIANT=strip`` passed; its figures are in doc/integration.rst, "Views".

The ``[frozen]`` pin-order item gave the same three changes as on the global-route databases (``s_head_tdata[83]``,
``[105]`` and ``[107]`` now follow a ``vox_`` pin on the west edge) in both sign-off runs of the routed strip, so its
``tool:`` row in ``signoff/pending`` stays. ``make check-pin-order`` found the 284 kept pins equal to the base's.

.. image:: signoff-12.png
   :width: 480

The routed base after its routed ECO pass, as signed off.

.. image:: signoff-12-strip.png
   :width: 480

The routed strip after its routed ECO pass at commit 8b36230, as sent to sign-off (``scripts/layout_picture.py`` on
its ``6_final.def``).
