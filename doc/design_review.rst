Design review
=============

The plan had its design review before any design work, independent of its writing, and the review worked concrete cases through it. A second set of cases from a later reading of the plan is listed as R2-1 to R2-3. Each row gives the failing case, its severity, the fix and the test or run that covers it. "Status" says whether that test or run has been made and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Store full, lowest list holds A, B, C; evicting the oldest (tail) leaves a stale tail, so a later eviction overwrites the newest candidate and the walk decodes it twice. An evicting insert also needs two list updates on one single-port macro.
     - high
     - Evict the newest member (the list head) of the lowest occupied list. A candidate not above the lowest score is dropped with no memory access. Walks end on the count. An evicting insert takes five cycles in the RTL, one more than planned, because every read bus is registered before use; the queue threshold absorbs it.
     - model unit test of eviction order; bench run with over 512 peaks and rising scores after the bank is full
     - passes: model test of eviction order; bench run ``evict`` (eviction case, 1,024 peaks)
   * - DR-2
     - The last row's windows were evaluated only while the next frame's row 0 arrived, so a frame followed by idle input never got its trailer.
     - high
     - A last-row pass starts after the frame's last cell on its own column counter, with score-0 padding below. The next frame's row 1 waits only if the pass has not read its last column.
     - bench runs with one frame then idle, and with a narrower next grid
     - passes: bench run ``frames`` (frame then idle, narrower next grid)
   * - DR-3
     - A 16-bit kept area wrapped for truck-sized boxes, so overlapping trucks survived.
     - high
     - Kept boxes are stored as center and half-axis vectors with a 32-bit area; corners are formed the same way in decoder and clipping unit.
     - model and bench cases with truck-sized boxes near the IoU threshold
     - passes: bench run ``geometry`` (truck case)
   * - DR-4
     - A configuration beat between frames changed the earlier frame's last-row pass and suppression.
     - high
     - A frame record (configuration and tag) is captured at the first cell and carried through picker, queue, bank and trailer.
     - bench run changing every configuration field between back-to-back frames
     - passes: bench run ``frames`` (configuration change case)
   * - DR-5
     - Row buffers facing south need R90, which puts the M4 pins off track and does not fit the arm.
     - high
     - Macros stay R0 or MY in mirrored pairs facing shared channels at the arms' outer ends.
     - floorplan and placement run with its layout picture; the CI floorplan check holds orientations
     - passes: run place-2, every macro R0 or MY, held by the CI floorplan check
   * - DR-6
     - With the southeast arm's macros in five columns, logic spilled into the elbow at 74 to 82% local density.
     - high
     - Macros at the arms' outer ends leave contiguous logic bands next to the elbow; each region at most 60% placed density, hold buffers included.
     - placement run reporting density per region; CI floorplan check
     - open: with the macro halos merged, the base's placed densities are 57.3%, 64.3% and 57.4% and its routed ones 68.9%, 72.9% and 67.0% (run signoff-7, ``make density-report``); the strip's are 65.7%, 78.7% and 75.8% after global route (runs strip-2 and strip-7). The base routes with zero router markers at these densities and signs off (run signoff-7). The strip's router held at 10 markers in runs strip-2 and strip-4, and both kinds sit where the strip is densest: one net along the notch's south wall and M4 wires at the list macros' pin edge in the southeast region (runs/strip-4.rst). Two caps for the strip's global placement were tried against them: the wall band with the channel north of the list macros overflowed global routing inside that channel (run strip-5), and the wall band alone left setup 74 ps short after global route (run strip-6). The strip's runs support the specification's 60%, and the rule stands. Listed in signoff/pending
   * - DR-7
     - Hold buffering of 1,782 SRAM inputs adds about four points of utilisation, and the stage at which utilisation is measured was not stated.
     - medium
     - Utilisation binds the scan-inserted netlist over the L less the macros; placed and routed figures are reported too; macro pin channels keep room for hold buffers.
     - own utilisation script on the netlist and the placed database; hold-buffer count in the run record
     - partly: 49.9% on the scan-inserted netlist (place-4, ``scripts/check_floorplan.tcl``); ``scripts/check_layout.tcl`` reports the placed and routed figures; the repair after the tree added 3.9% of cell area, most of it hold buffers on scan paths and macro inputs (runs/cts-2.rst)
   * - DR-8
     - An own trunk with clock gates leaves gated branches unbalanced, while port registers must sit within 5% of the mean arrival.
     - medium
     - Port registers are not gated; every gated net is balanced by the tree builder; port skew is checked after the tree.
     - signoff clocks check after the first routed run
     - passes: port registers are kept off the clock gates in synthesis; gate clusters of two within 30 um and buffers ahead of early gates (``flow/clock_balance.tcl``, runs/cts-5.rst) took the register skew from 160 to 82.7 ps and the port registers to within 32.2 ps of the mean arrival against 45.5 ps (run signoff-2); sign-off's clocks check passes on the base (runs signoff-2, signoff-3 and signoff-7, the last with 89.3 ps of skew and the port registers within 31.6 ps at SS)
   * - DR-9
     - A clock gate enabled only by the group's function stays closed during reset, so registers behind it keep power-up values.
     - high
     - Every clock gate's enable includes its domain's reset.
     - gate-level simulation from random starts (signoff gatesim); bench reset runs
     - passes: bench reset runs pass; Yosys clockgate gates no register with a reset; sign-off's gatesim passes on the synthesised and the final netlist, from three random starts and from all ones (run signoff-1)
   * - DR-10
     - With a plain two-flop reset synchroniser, ``s_head_tready`` stayed high for up to three cycles after ``rst_n`` fell, and beats accepted then were dropped.
     - medium
     - Replaced by the fix of R2-3: the synchronised reset masks ``s_head_tready`` and ``m_box_tvalid`` directly, one edge before the logic behind them is reset, and the interface note states the latency. Beats accepted before that edge are lost with the rest of the block's state, as for any reset.
     - bench reset runs asserting ``rst_n`` in each cycle of traffic and of a crossing transfer, and an access in the first cycle after release
     - passes: bench runs ``reset_traffic`` and ``reset_sweep``
   * - DR-11
     - With ``m_box_tready`` held low, the output FIFO filled while boxes were still kept, so a box was lost and the trailer count disagreed with the beats sent.
     - high
     - A registered output-space term (at least two free FIFO words) gates the verdict, and one free word the trailer.
     - bench run with long ``m_box_tready`` low stretches during suppression
     - passes: bench run ``backpressure``
   * - DR-12
     - Padding raw INT8 bytes with 0 dropped border peaks whose bytes are negative.
     - low
     - Padding is score 0 (byte -128).
     - model and bench case with peaks on every border and negative bytes
     - passes: bench run ``geometry`` (border case)
   * - DR-13
     - ``vox_sync_ack``, ``vox_done_req`` and ``scan_out`` had no bound in ``func``, so the unconstrained-endpoint check would fail.
     - low
     - Voxelizer outputs get the crossing bound; ``scan_out`` gets a reasoned constraint in ``func``.
     - CI flow check for unconstrained endpoints and ``signoff run --early``
     - passes: ``signoff run --early`` (constrained, exceptions) on the placed database
   * - DR-14
     - At ``T = 0`` every tested pair suppressed, including disjoint boxes whose bounds overlap, so the verdict depended on the prefilter.
     - medium
     - A pair suppresses only when its intersection is above zero and the test holds.
     - model unit test and bench case at ``T = 0`` with disjoint boxes whose bounds overlap
     - passes: model tests at ``T = 0``; bench run ``geometry`` (zero-threshold case)
   * - R2-1
     - Three 3x3 frames behind a 512x512 frame: the middle frame's candidates and record waited in the queue with nothing separating them from the next frame, so it would be decided with the wrong threshold and lose its trailer.
     - high
     - Every frame puts one end-of-frame entry with its record into the candidate queue, even with no candidate. The sorter takes nothing past it until the bank swap, and the input stops when the queue passes its threshold.
     - bench run with three short frames behind a long one, each with its own IoU threshold
     - passes: bench run ``frames`` (short frames case)
   * - R2-2
     - Heading sine and cosine off the unit circle (both 64) shrank the box and its area to half, so two identical boxes were both kept.
     - high
     - The decoder scales sine and cosine to unit length with a reciprocal square-root table (a zero pair means heading 0), and the area comes from the rounded half-axis vectors.
     - model unit test and bench case with non-normalised duplicates
     - passes: model test and bench run ``geometry`` (heading duplicates case)
   * - R2-3
     - An asynchronously asserted reset fed the synchronous resets and the port handshakes, so a beat could be accepted at the edge that reset the logic, and a port output could go metastable.
     - high
     - Both edges of ``rst_n`` are synchronised in each domain; the synchronised reset masks ``s_head_tready`` and ``m_box_tvalid`` one edge before the logic resets; the minimum reset length covers the added edges.
     - bench reset runs in mid-traffic and at the minimum length; crossings check on the netlist
     - passes: bench runs ``reset_traffic`` and ``reset_sweep``; sign-off's crossings check on the final netlist of run signoff-1, with the reset listed as its own scheme, passes (``--only structure,crossings``)

Strip outline
-------------

The strip outline change had its design review, which worked concrete cases through the scripts, the sign-off configuration and the strip's databases up to global routing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S-1
     - Sign-off's ``[frozen]`` check fails ``pin_order`` on the strip although every kept pin is where the base has it. It reports ``s_head_tdata[83]``, ``[105]`` and ``[107]`` as changed, each now following a ``vox_`` pin. The check appears to give each pin the die edge nearest to it. In the base ``vox_sync_req`` at (101.154, 105.276) um is nearer the north edge (97.22 um) than the west edge (101.15 um), and ``vox_done_req`` at (105.276, 101.154) um is nearest the east edge. After the 10.8 um move they are nearer the west edge, so the four ``vox_`` pins fall between ``s_head_tdata[104]`` and ``[105]`` (y = 105.228 and 105.420 um), ``[106]`` and ``[107]``, and ``[82]`` and ``[83]`` (y = 101.004 and 101.196 um). The miss stands in no pending row, and runs/strip-1.rst refers to a runs/strip-2.rst that is not in the repository.
     - high
     - This is a real defect of the sign-off state, not of the layout. The except list stays as it is, since listing the three ``s_head_`` pins would also take their places out of the ``pins`` item. Add a ``tool:`` row for ``quay_nms-strip:frozen:pin_order`` to signoff/pending that says what was seen, and let the hand-off pin order of ``make views``, which puts the ``vox_`` pins on the notch walls, stand in for the west and south edges against the base's. Write the strip-2 record or remove the reference to it.
     - sign-off ``frozen`` on the strip's final database; pin order from ``make views`` for both outlines
     - open: sign-off's ``frozen`` check on the strip's floorplan, placed and tree databases gives ``logic`` and ``pins`` 0 changes and ``pin_order`` 3 changes each time. A comparison of every pin's layer and box between the base's final database and the strip's ``2_floorplan``, ``4_cts`` and ``5_1_grt`` databases finds the 284 west and south pins identical and only the four ``vox_`` pins moved
   * - S-2
     - The strip's scan shift test does not hold the chains to the base's order. ``tests/scan/run_scan_shift.sh`` looks for ``scan_chains.txt`` beside the database, but the strip's results hold none, because the strip never stitches and ``STRIP_TAKEN`` in flow/flow.mk does not copy the base's list. The test then prints a note and takes the expected lengths from the netlist trace alone, so a chain reordered by the strip flow would still pass.
     - medium
     - Add ``scan_chains.txt`` to ``STRIP_TAKEN``. The base's list is written by the restitch after the tree, which is the order that the strip keeps.
     - ``make scan-shift FLOW_VARIANT=strip`` with the base's chain list
     - passes: ``scan_chains.txt`` is in ``STRIP_TAKEN`` (commit 82f47b2). In release run release-1 ``make scan-shift FLOW_VARIANT=strip`` on the strip's final database traced all 10,386 scan flops against the base's list, eight chains of the listed lengths, none outside a chain or in two, and shifted all eight chains with 0 mismatches (``runs/release-1.rst``)
   * - S-3
     - The strip width is a constant (10.8 um in flow/strip_outline.tcl), and ``scripts/check_layout.tcl`` accepts any utilisation from 53.0% to 55.0%. Nothing holds the ``W/20`` floor. A strip one M5 pitch narrower (8.1 um, below ``W/20`` = 10.125 um) would leave 14,953.5 um2 of free area and 53.1%, and the check would pass it.
     - low
     - The layout check holds the rule itself: the width is at least ``W/20``, the frozen netlist is at least 54.0% of the free L, and one M5 pitch less would fail one of the two.
     - ``make check-layout FLOW_VARIANT=strip``
     - passes: ``scripts/check_layout.tcl`` holds the width to at least ``W/20`` and the frozen netlist to 54.0 to 55.0% of the free L (commit 82f47b2). In release-1 it printed ``strip 10.80 um wide, at least W/20 = 10.125 um`` and 54.1% (ok), and the bad-input check's shrunk netlist (48.7%) failed it. The 8.1 um strip itself was not built as a bad input: at 53.1% it fails the 54.0% floor by the same line
   * - S-4
     - The strip's results do not depend on every script that builds them. ``4_cts.odb`` depends on flow/strip_cts_post.tcl but not on flow/cts_post.tcl, whose text it runs. No strip result depends on flow/config.mk, flow/release_channels.tcl, flow/connect_supplies.tcl or flow/grt_repair.tcl. After an edit to any of them ``make strip-final`` keeps the old results. The flow's own targets run with ``FLOW_VARIANT=strip`` (for example ``make place FLOW_VARIANT=strip``) would also rebuild steps 2_2 to 2_4 from the copied ``2_1_floorplan.odb`` and overwrite the strip's floorplan with one that has no strip.
     - low
     - List those scripts and flow/config.mk as prerequisites of the matching strip results, and make the flow's own floorplan and place targets stop when ``FLOW_VARIANT`` is ``strip``. A clean checkout is not affected, since ``make signoff`` builds the base to its ECO before ``strip-final``.
     - a rebuild after touching flow/cts_post.tcl
     - passes: each strip result in flow/flow.mk now also depends on the scripts that its step runs and on flow/config.mk and the SDC files (constraints/flow.sdc in commit 291bb8c, the files that it sources in f918834, review R-9), and ``synth``, ``floorplan``, ``place-global`` and ``place`` stop with ``FLOW_VARIANT=strip`` (commit 291bb8c). On release-1's build folder ``make -n -W flow/cts_post.tcl strip-cts`` lists ``do-cts``, ``make -n -W flow/config.mk strip-final`` lists every strip step from the floorplan on, and ``make -f flow/flow.mk place FLOW_VARIANT=strip`` stops at once with exit status 2. A full rebuild after such an edit was not run
   * - S-5
     - The southwest corner cap and the channel caps steer global placement only, and flow/release_channels.tcl removes them before legalisation. The tree's repair then adds its buffers with no cap. The pending ``floorplan_density`` row gives the base's figures only, while the strip after the tree stands at 65.7% (northwest), 78.7% (elbow) and 75.8% (southeast), with bins of 98% in the elbow.
     - low
     - Add the strip's figures to the ``floorplan_density`` row. The corner cap itself needs no change, because global routing now has no overflow.
     - ``make density-report FLOW_VARIANT=strip`` on the routed strip
     - partly: the strip floorplan copied 9 caps from the base, none reaching the strip, and detailed placement released 10 (the 9 and the corner). Global routing of the strip ends with 0 overflow against 376 in run strip-1. ``report_density.tcl`` on the strip's ``4_cts`` database gives the densities above

These cases were worked and found sound:

* The width follows the rule with the frozen netlist. ``W/20`` is 10.125 um, 54% needs 10.46 um, and the slot-2 heatmap macros (R0, pins on their west edge) end at x = 90.125 um, which allows at most 11.125 um. The only M5 strap multiple between is 10.8 um, which is also one M7 pitch, two M6 pitches, 200 sites and 225 M4 and M5 tracks.
* The ``vox_`` pins keep their layers and their offsets from the inner corner (4.026 um and 4.410 um, on M4 up the west wall and on M5 along the south wall), as in the base.
* No row, instance or supply shape lies in the strip in the strip's ``2_floorplan``, ``4_cts`` and ``5_1_grt`` databases. Every routing layer is obstructed from the wall (M1 and M2 from 0.054 um above the south wall, as at the base's notch), and the hard blockage survives the release of the caps, so no tree or hold buffer can be legalised there. No routing guide lies wholly in the strip. Detailed wires were not checked, since routing is still running.
* The row under the south wall ends at the strip wall and the row below it runs full width. The M5 and M7 straps that cross the wall stop at it exactly as at the base's notch wall, so the strip has five VDD and five VSS feed points fewer, and signoff/feed_points-strip.toml lists the same points.
* The ``[frozen]`` except list holds exactly the four ``vox_`` pins, and its reason is right.
* With ``FLOW_VARIANT`` at ``base`` the strip block of flow/config.mk and the strip targets do nothing. The strip's commit also changed one file that the base uses, constraints/shift.sdc, which gives the voxelizer ports zero delay in shift. It mends the 2.59 ns shift miss of run signoff-2, but no sign-off run has checked it yet.

Routed ECO pass
---------------

The routed ECO pass (``flow/eco_route.tcl``, ``flow/eco_route_extract.tcl``, ``flow/slot_nets.py``, the ``eco-route`` rule and its place in ``scripts/signoff.sh``, commits 291bb8c, 45b8310 and 91ac534) had its design review, which worked concrete cases through the scripts, the logs of run strip-8 and the strip's DEF before and after the pass. The fixes are in commit f918834.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R-1
     - A slew miss on a net with a bus bit in its name stops the pass: STA's name of ``box_area\[10\]`` is ``box_area[10]``, which ``findNet`` does not find, and the next call fails on NULL. The strip has 5,496 such nets; ``net35774`` has none.
     - high
     - Key the nets by their database names (``sta::sta_to_db_net``) and stop with a message on a missing net.
     - the pass run again on release-1's strip (strip-8, f918834)
     - fixed in f918834. The pass at f918834 gave try 3's database byte for byte on release-1's strip; no database with a miss on such a net has been run
   * - R-2
     - The DRT-1231 retry never runs: OpenROAD's error text is only the message number, so the pattern for the pin name never matches. Run eco-5 also found that removing wires around the named pin did not clear it.
     - medium
     - Remove the retry; the router's error ends the stage and the log names the pin. Correct the README.
     - reading
     - fixed in f918834. Commit 8d83bba brings a retry back in another form: the pass reads the pin from its own log, which names it, removes the wires of that pin's net and runs the router again, up to four tries. Run signoff-12's base needed one retry (DRT-1231 on ``u_fill_bitmap.bits[188]``'s SE) and then routed to 0 markers
   * - R-3
     - "Every other net keeps its routing" is not what happened: a per-net comparison of the strip's DEF before and after try 3 finds 503 nets changed, 491 of them outside the pass's 14.
     - medium
     - Say that the router's later passes may rip up nets near a marker, with the figures.
     - the DEF comparison, repeated
     - fixed in the stage's header, README and runs/strip-8.rst
   * - R-4
     - A pass that writes ``6_1_fill.odb`` and then fails leaves the report and GDS of the older database, and a second make, which sees a clean database, never makes them.
     - medium
     - Make the report and GDS whenever ``6_1_fill.odb`` is newer than ``6_final.odb`` or either is missing.
     - reading the rule
     - fixed in f918834. Not run on a failing pass
   * - R-5
     - The router report is the newest by date, not the one that belongs to the database. In a reused build folder where ``6_1_fill.odb`` is made again from ``5_route.odb`` after a pass, the pass reads its own old report.
     - medium-low
     - Record which report belongs to the database whenever it is written.
     - none
     - open; listed in the README. A clean checkout, as ``make signoff`` uses, does not meet it
   * - R-6
     - A second pass on the same database fails on the fixed names of the split buffer and net.
     - low
     - Skip names already taken.
     - reading
     - fixed in f918834
   * - R-7
     - Capacitance misses alone passed through; a database with unsplittable misses and no marker was routed again on every make; the stage never said that misses remained.
     - low
     - Split capacitance misses too, keep the database when nothing could be split and no marker lies, and report what remains (``NOT CLEAN``) for sign-off to judge.
     - reading
     - fixed in f918834. The stage does not fail on what remains, since sign-off judges the outline
   * - R-8
     - A marker on a supply net or on a net with no cell pin would stop the pass.
     - low
     - Leave supply nets alone and route port-only nets again with their guides.
     - reading
     - fixed in f918834. None occurs on either outline
   * - R-9
     - ``STRIP_COMMON`` lists ``constraints/flow.sdc`` but not the SDC files that it sources, so an edit to one of them leaves the strip's results as they were; S-4's "passes" overstated this.
     - low
     - List ``func.sdc``, ``environment.sdc``, ``reset.sdc`` and ``crossings.sdc`` too.
     - reading flow/flow.mk
     - fixed in f918834
   * - R-10
     - runs/strip-8.rst gave the supply marker as VSS; the router's report names VDD.
     - low
     - Correct the record.
     - reading the report
     - fixed
   * - R-11
     - ``flow/slot_nets.py`` lists wires that overlap a closed slot, not those within spacing of it; after the pass 7 nets keep wires in the open pocket between the two closed slots (x 122.66 to 123.2 um, y 43.104 to 44.160 um).
     - low
     - Leave it to the router's check, which found no marker there.
     - the router report and sign-off's routing check on try 3
     - open as a weakness; listed in runs/strip-8.rst

These cases were worked and found sound: a marker with no slew miss; a slew miss on a port or on a net with a driver that is not a buffer (reported and left); the wall track's obstruction on both outlines (it touches no rail and no pin, and after the pass nothing lies on that track); the slot rule's pin test on the R0 list macros and the mirrored store macro; ``flow/slot_nets.py`` against the log's 10 nets before the pass and none after; the removal of the stale SPEF at the start of the rule; the frozen logic (the split copies the same buffer onto the same input net); the base's unchanged database; and the guard of the strip on the flow's own targets.

Intersection in the kept box's frame
------------------------------------

The clipping unit's arithmetic of doc/specification.rst, "Intersection area", had a review together with the reference model, independent of both. A second implementation was written from the text alone, and about 3.87 million decoded pairs that pass the prefilter, chosen to reach the corner cases below, were run on it against the model and an exact clipper on fractions.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - I-1
     - The listing gave ``M += cross(corner, crossing)``. Read as written, a piece that runs from a crossing to a corner of ``A`` takes the wrong sign: candidate ``decode(255, 254, 0, 0, 0, 0, 0, 0, -7, -62)`` against kept box ``decode(250, 250, 0, 0, 0, 0, 0, 0, 0, 127)`` gives 25,987 instead of 36,205 (true area 36,205.13).
     - medium
     - ``M += cross(first, last)``, with the corner as integers and the crossing in Q14.
     - the clipping unit's vectors (both directions of such pieces, bit for bit against the model)
     - fixed in the specification
   * - I-2
     - The IoU bound of 0.03 percentage points covered only the relative term of the error. The final rounding adds up to ``2 / areaB``, 0.1 points at the smallest kept box (area 1,972), where two boxes of area 2,100 were 0.047 points off.
     - low
     - State the IoU bound as ``2 / 7,000 + 2 / areaB``.
     - reading
     - fixed in the specification
   * - I-3
     - The text gave the clamp of ``cs`` and ``sn`` as the reason for a heading up to 0.45% longer than 1024. The largest excess is 0.43% and comes from the step of the ``RSQRT`` table without any clamp (``sin = -124``, ``cos = -42``); clamped headings reach 0.25%.
     - low
     - Give the table's step as the cause and 0.43% as the figure.
     - reading
     - fixed in the specification

These cases were worked and found sound:

* The corner maps of both frames, the eight crossing formulas, the four whole-edge terms, the Q14 and Q28 scaling and ``rnd(acc, 29)``, by hand.
* A second implementation from the text equals the model on every pair, and with exact crossings in place of ``ratio`` it equals the exact area on every pair, so the separation test, the crossing filter, the leaving rule, the ends of the pieces, the tie rules and the rule for an edge on a side's line give the true polygon.
* Pairs with a corner of ``A`` on a corner of ``B`` (470k), a corner inside a side or an edge (189k and 188k), an edge of ``A`` on a side's line, shared edges in the same direction included (331k), containment (92k), identical boxes (7k), the smallest kept box (72k) and touching or disjoint pairs (459k or more). Every pair with disjoint or touching interiors gave 0, and no pair exceeded the stated bound (the worst reached 0.41 of it).
* ``ratio`` over all 32,768 values of ``D'``: ``|error|`` at most ``2^22``, ``inverse`` below ``2^24``, the Newton step within a relative ``3.81 * 10^-6``, and crossings within ``6.21 * 10^-5`` against ``δ = 6.5 * 10^-5``.
* The widths: the largest ``K`` (1,530,739), ``area < 2^23``, ``R`` in 16 bits, ``acc`` within 54 bits signed, ``|den|`` up to 3,497,476.

Outline sizing
--------------

The rule that sizes the outline (``flow/size_die.tcl``, ``flow/strip_width.tcl``, the strip outline's scripts and the two layout checks) had a review, independent of its writing, against the requirements, the plan, the locked limits and the floorplan databases of run place-5. The rule was run read-only on the synthesised netlist, giving W = 201.42 um, 50.2% and 54.0%, and modelled with the checks over netlist areas from 6,000 to 9,500 um2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O-1
     - ``make signoff-resume`` dates every result after the checkout before it compares the stage markers with the build inputs. After a committed change of an input, each stage runs again, but make finds its results current, so the stale result is marked as built with the new inputs (shown on a small model of the script and make).
     - high
     - Date the results again only when every marker carries the current inputs' key, and otherwise start from an empty flow folder.
     - the resume check, ``tests/checks/run_signoff_resume.sh``
     - fixed (commit 16dabdf, after run signoff-10 had taken its build inputs); the resume check removes an earlier result after a commit of the RTL
   * - O-2
     - ``build/flow/die.mk`` is written again only when the synthesised netlist is newer than it, so an edit of ``flow/size_die.tcl`` or ``flow/strip_width.tcl`` keeps the old ``W`` in an incremental build, and the flow's floorplan step does not depend on ``die.mk``, ``flow/floorplan.tcl`` or ``flow/outline.tcl``.
     - medium
     - Make ``die.mk`` a file target of the netlist and both scripts, and remove the floorplan result when it changes.
     - an incremental build after an edit of ``flow/strip_width.tcl``
     - fixed (commit 16dabdf)
   * - O-3
     - Two strip lines: ``flow/outline.tcl`` sets ``W/2 - W/20`` (x = 90.639 um), against which the row buffers are placed and which alone ``scripts/check_floorplan.tcl`` guarded, while the strip outline builds a 10.8 um strip (wall at x = 89.91 um). The row buffers clear the real wall by 0.271 um, and only while ``W/20 + 1 >= 10.8``, that is ``W >= 196`` um.
     - medium
     - The check guards the wider of the two (commit 37cfd4f). The macro placement takes its line from the strip width at the next layout change.
     - ``make check-bad-inputs``: a row buffer moved 0.5 um into the strip fails the check, and passed the old one
     - check fixed; placement open
   * - O-4
     - The rule's only stop, the base above 51%, cannot fire within the die-area goal, where the rule steps at most once, while the bounds that do bind are not checked: above 8,014.5 um2 of cells ``W`` reaches 203.04 um and breaks the locked 41,006.25 um2 only at sign-off; below 6,900.5 um2 ``W`` falls under 196 um and the row buffers enter the strip; and with a cell area of 0 the loop never ends.
     - medium
     - After the loop, stop when ``W`` squared exceeds the goal, when 10.8 um is under ``W/20`` or when ``W/20 + 1`` is under 10.8 um, and bound the loop by that smallest ``W``.
     - ``make check-bad-inputs``: the netlist a fifth smaller and 1,000 flops larger each stop the script with its cause
     - fixed (commit 16dabdf)
   * - O-5
     - The rule leaves out the 461 tie cells (20.2 um2) that the floorplan step adds, so its 50.2% and 54.0% differ from the checks' 50.3% and 54.2%, and the documents quoted the rule's figures as the checks'.
     - low
     - The documents give both counts. The rule counts the tie cells at the next layout change.
     - reading
     - documents fixed; rule open
   * - O-6
     - The specification stated two rules: ``W`` stepping down with a fixed strip, and a strip as wide as the larger of ``W/20`` and the 54% width, which at W = 201.96 um would need 13.5 um, past the row buffers. Its example of a step is not what the committed netlist does (its rounded side, 201.42 um, needs no step), the 51% stop was not derived, and the locked die-area goal was in no document.
     - low
     - One rule, with the die-area goal and the stop stated.
     - reading
     - fixed in the specification
   * - O-7
     - Run place-5's record printed recomputed sizing figures as the run's own output line.
     - low
     - Say that they were recomputed on the committed netlist.
     - reading
     - fixed in the record
   * - O-8
     - ``die.mk`` holds ``201.42000000000002``, harmless once rounded to database units.
     - low
     - Write the side with three decimals.
     - reading
     - fixed (commit 16dabdf)
   * - O-9
     - The netlist at 50% of the free L already fills 60.9% of the base's row area (12,762 um2) and 66.2% of the strip's (11,749 um2) before taps, the tree and repair, which the integration notes did not say.
     - low
     - State the figure in the integration notes.
     - reading
     - fixed in doc/integration.rst

These cases were worked and found sound: ``W`` = 373 x 0.54 um; the notch wall on a row boundary and on the site grid; the strip wall at 1,645 sites; 10.8 um as four M5 pitches, one M7 pitch, 200 sites and 225 pin tracks, at least ``W/20`` = 10.071 um; every macro pin and the moved ``vox_`` pins on their tracks in both floorplans; the bounding square (40,570.0 um2) under the goal; and both layout checks passing on run place-5's databases. Not worked: routing, timing, IR drop, the straps at the new walls and region densities at another ``W``.
