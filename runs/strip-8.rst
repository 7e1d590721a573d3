Strip run 8: the routed ECO pass on release-1's strip
=====================================================

Run signoff-strip-2 of the release run release-1 left the strip with two misses (``runs/release-1.rst``): 40 pins over the 320 ps slew limit (worst 360.1 ps at FF) and 19 router markers. This run reads both from the routed database and repairs them there, with a new stage, ``make eco-route`` (``flow/eco_route.tcl``, ``flow/eco_route_extract.tcl``, ``flow/slot_nets.py``), which ``make signoff`` now runs after each outline's ECO. Each try worked on a copy of release-1's strip results (``6_1_fill.odb`` after the ECO stage, with its router report ``eco_route_drc.rpt``), on 12 threads, alone with at most one sign-off run beside it.

Causes read from the routed database
------------------------------------

* **Slew.** Sign-off's 40 slew pins all lie on one net, ``net35774``: 113 sinks on one BUFx24 (``wire35795``). The ECO stage's ``repair_design`` had judged nets on wire-load estimates (its log warns EST-0027) and saw none of this net's misses; the extracted parasitics of the same database show all 40.
* **Two M3 shorts of ``_07267_``.** The net runs on M2 along the notch's south wall, on the track that lies on the wall line (y = 101.25 um). That track is open, because the notch obstruction starts one site higher on M1 and M2 to keep the rails' clearance, but half of a wire on it lies in the keep-out and each via on it reaches 14 nm into the M3 obstruction. The project's layout check had failed on the same two wires and two vias.
* **17 M4 markers.** Every one is an M4-M5 via on the first M5 track east of the list macros (x = 122.700 um), whose M4 lies 17 nm from the macros' M4 obstruction (8 end-of-line, 8 spacing, and 1 spacing between one of those vias and a supply shape, VDD in the router's report). Their 8 nets all run up the 0.54 um slot between the list macros' east edges and the first store macro's west edge, on M3 for 7.6 to 36.1 um each. The store macro is mirrored, so neither side of the slot has a pin: the router used it only as a vertical path, and left the slot at its ends through those vias.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Form
     - Result
   * - 1
     - extraction in the routing session, then the split and the wall track's obstruction
     - stopped: the detailed router met 977,620 markers at 30% of its first pass. ``extract_parasitics`` rewrites every wire and drops the router's patches (as ``runs/eco-3.rst`` found), so the kept wires were no longer clean. The extraction now runs in a session of its own.
   * - 2
     - split of ``net35774``, M2 obstruction on the wall track, the 9 marked nets and 3 changed nets routed again with new guides; every other net started from its own wires
     - router markers by iteration 784, 672, 666, 36, 27, 27, 19, 19, 17, 17, 17, 17: the 17 M4 markers again, on the same 8 nets. ``_07267_`` left the wall track. After the pass (OpenROAD, extracted): setup +7.17 ps, hold +8.90 ps, 0 slew misses.
   * - 3 (commit 45b8310)
     - as try 2, and the slot closed on M1 to M4 (the layers both macros obstruct) over the two list macros' spans, with its 10 nets routed again: 14 nets in all
     - router markers by iteration 2,359, 760, 650, 11, 0. After the pass: setup +7.24 ps, hold +8.90 ps, 0 slew and 0 capacitance misses. Detailed route 35 minutes, 26.6 GB peak; the whole stage with its extraction, report and GDS 44 minutes.

Sign-off on try 2 (run in a scratch checkout outside the project, so the lock was not compared, and not recorded) gave SIGNOFF FAIL with 26 checks passed: electrical failed only because its pending row had nothing left to cover, routing stayed open with the 17 M4 markers under its row, and frozen stayed open on its ``tool:`` row for the pin order. ``signoff run --only routing`` on try 3 reported nothing under the routing row.

The same stage on the base's routed database (a copy of release-1's) found no router marker and no slew or capacitance miss, ended with "nothing to repair", and left ``6_1_fill.odb`` byte for byte as it was, without making the report and GDS again.

Try 3's results were then copied into release-1's build folder, in place of the strip's ``6_1_fill``, ``6_final`` and merged GDS files (release-1's own are kept beside them), and the strip's sign-off, own checks and views run there at commit 91ac534: see ``runs/runs.rst`` (signoff-strip-3).

Limits of this record
---------------------

* The routed ECO pass was run on release-1's databases, not by ``make signoff`` on a clean checkout; no release run of the new stages has been made yet.
* The slot rule looks for slots along x only (two macros side by side). The strip's markers all lay in such a slot; slots between macros stacked in y are not looked for.
* Seven more pinless slots of 0.54 um hold no marker and stay open: one between the store macros of bank 0 and bank 1, two between the suppressor's bounds macros, and four between the row-buffer macros.

* The other nets are not frozen: the router's first pass skips nets that are routed, but its later passes rip up and route again nets near a marker. A per-net comparison of the strip's DEF before and after try 3 finds the routing of 503 nets changed, 491 of them outside the 14 that the pass routed again. Timing and electrical figures come from extraction after the pass and from sign-off, so they include those changes.
* The router report that the pass reads is the newest of the variant's reports by date; in a reused build folder where ``6_1_fill.odb`` was made again from ``5_route.odb`` after a pass, it would read the pass's old report (review R-5, open).
* ``flow/slot_nets.py`` lists nets whose wires overlap a closed slot, not those that only come within spacing of it; the router's own check then finds such a wire (review R-11).

After a review of the pass (``doc/design_review.rst``, rows R-1 to R-11), the stage was changed at commit f918834 (names, capacitance misses, no DRT-1231 retry, date-based rebuild of the report and GDS). It was run again on a fresh copy of release-1's strip and gave try 3's database byte for byte: see the end of this record.

Layout picture of try 3: ``runs/strip-8.png``.

Try 3 again at commit f918834
-----------------------------

``make eco-route FLOW_VARIANT=strip NUM_CORES=12`` at commit f918834, on a fresh copy of release-1's strip (``6_1_fill.odb`` and its SDC, with the ECO's router report as the newest), repeated try 3: the same split and the same 14 nets, router markers by iteration 2,359, 760, 650, 11, 0, and after the pass setup +7.24 ps, hold +8.90 ps and no slew or capacitance miss. Its ``6_1_fill.odb`` is byte for byte the one of try 3 (``cmp``), and the nets of its ``6_final.def`` carry the same routing as those of try 3, on which signoff-strip-3 was run. The rule made the report and GDS again from the newer ``6_1_fill.odb``. ``make test`` on commit a48df9c: 10 passed, 0 failed.
