Quay-NMS integration notes
==========================

Quay-NMS sits behind the NPU's detection head, abutting it on the west, with the voxelizer's SRAM stack in its northeast notch and the fusion cluster across the die to the south. These notes give what the top needs from the block. The ports and their behaviour are in the interface note, the outline and grid in the specification.

Outline and pins
----------------

- The block is an L: a square of side ``W`` = 200.88 um less its northeast quarter, which belongs to the voxelizer. The RTL and this outline are frozen.
- West edge, M4: ``s_head_*``, ``clk_core``, ``rst_n``, beside the picker band just above the elbow.
- South edge, M5: ``m_box_*``, ``clk_sys``, ``scan_en``, ``scan_in``, ``scan_out``, at the elbow end.
- Notch west wall, M4: ``vox_sync_req``, ``vox_sync_ack``. Notch south wall, M5: ``vox_done_req``, ``vox_done_ack``.
- North and east edges: no pins. The notch carries no cell, wire or via of the block.
- The pin order is the order of ``flow/pins.tcl``. ``make views`` writes it per outline with each pin's edge, layer, position and order along the edge.

Two outlines
------------

The block comes in two outlines with the same frozen scan-inserted netlist, chain order and register names. ``quay_nms-base`` is the L above. ``quay_nms-strip`` gives the voxelizer a further strip, 10.8 um wide along the notch's full height, west of the notch, so the notch's west wall moves from x = 100.44 um to x = 89.64 um. The strip is treated as the notch: no rows, cells, wires, vias or straps of the block. The strip outline is built from the base's database after the tree (``make strip-final``), with new buffers, sizes and clock tree.

.. list-table::
   :header-rows: 1

   * - Item
     - base
     - strip
   * - notch west wall
     - x = 100.44 um
     - x = 89.64 um
   * - ``vox_sync_req``, ``vox_sync_ack`` (M4, west wall)
     - x = 100.44 um, y = 104.460 and 104.844 um
     - x = 89.64 um, y = 104.460 and 104.844 um
   * - ``vox_done_req``, ``vox_done_ack`` (M5, south wall)
     - y = 100.44 um, x = 104.460 and 104.844 um
     - y = 100.44 um, x = 93.660 and 94.044 um
   * - west and south edge pins
     - as ``flow/pins.tcl``
     - unchanged in position, layer and shape
   * - scan-inserted netlist over the free L
     - 50.4%
     - 54.3% (``scripts/check_layout.tcl`` on the strip's floorplan of run signoff-11)
   * - the same over the placement rows
     - 61.1%
     - not yet measured (66.2% on the 201.42 um outline)
   * - supply feed points
     - ``signoff/feed_points-base.toml``, 140 for VDD and 131 for VSS
     - ``signoff/feed_points-strip.toml``, 135 for VDD and 127 for VSS; written again on the strip's floorplan of run signoff-11, with the same points

Each ``vox_`` pin keeps its offset from the notch's inner corner, which moves west by the strip's width. The utilisation counts the tie cells, as ``scripts/check_floorplan.tcl`` and ``scripts/check_layout.tcl`` do. Over the rows alone (12,615.8 um2 at the base, 11,749 um2 with the strip on the 201.42 um outline) the netlist fills more than 60% before taps, the clock tree and repair buffers, which is why the region densities stand above the plan's 60% (``signoff/pending``; figures from doc/design_review.rst, O-9).

Clocks and resets
-----------------

- ``clk_core`` at 1.1 GHz comes from the NPU side; ``clk_sys`` at 800 MHz is the fusion cluster's clock and is unrelated to it.
- ``rst_n`` resets both domains. It must stay low for 8 periods of the slower clock with both clocks running.
- The voxelizer's handshakes are asynchronous four-phase handshakes. Both inputs are synchronised inside the block.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``s_head_*`` inputs and ``s_head_tready``
     - 360 ps of ``clk_core`` at the port, from the mean clock arrival at the port registers
   * - ``m_box_*`` outputs and ``m_box_tready``
     - 560 ps of ``clk_sys``, likewise
   * - ``vox_*``, ``rst_n``
     - 0.9 ns from the pin to the first synchroniser stage, and from the output register to the pin
   * - every port in ``shift``
     - 30% of the 10 ns period

Supply
------

The block's supply pins are its vertical M7 straps (10.8 um pitch). M8 and M9 belong to the top, whose horizontal M8 straps feed the block where they cross the M7 pins. The block's own static drop is held to 3% per rail from those crossings down, with 2 mW counted for each active SRAM macro, so the top's drop adds to it. The top feeds the block from horizontal M8 straps in VDD and VSS pairs every 21.6 um, twice the pitch of the M7 pins. In block coordinates the VDD strap centres lie at y = 3.956 + 21.6 k um and the VSS centres at y = 6.356 + 21.6 k um (k = 0 to 9), both on the M8 track grid. On the 200.88 um outline, as on the 201.42 um one, the last VSS strap falls beyond the M7 pins' north ends, so VDD has 140 feed points and VSS 131. No point of a VDD pin is more than 10.8 um from a feed point along its strap, and no point of a VSS pin more than 20.7 um. ``scripts/feed_points.tcl`` writes these points into ``signoff/feed_points-base.toml``, which the sign-off configuration includes as the supplies' sources, and CI checks that they still lie on the pins. A static analysis of an earlier placed database at the typical corner, with default activity and 2 mW for each macro, gave 2.4% drop on VDD and 2.1% on VSS at this pitch, against 3.3% and 2.9% at 43.2 um. These are estimates. That analysis also showed the rail on the notch's south wall fed only from the west, so the row under the wall is now cut back to the notch's west wall, and the southeast arm's top rail lies below the wall where the M5 straps reach it.

Views
-----

Each outline is handed over as a set of views of its routed database. ``make views VARIANT=base`` (or ``VARIANT=strip``) builds them from ``6_final.odb`` and ``6_final.gds`` of that variant into ``build/views/VARIANT/``, in about two minutes. They are build products and are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Made by
   * - ``quay_nms.gds``
     - layout
     - a copy of the final GDS
   * - ``quay_nms.lef``
     - abstract
     - ``write_abstract_lef`` for the pins, with its obstructions replaced by our own
   * - ``quay_nms_SS.lib``, ``quay_nms_FF.lib``
     - timing model of ``func``
     - ``write_timing_model`` on extracted parasitics, one session for each corner
   * - ``quay_nms_SS.spef``, ``quay_nms_FF.spef``
     - parasitics
     - ``extract_parasitics`` with the platform's RCX rules
   * - ``quay_nms.v``, ``quay_nms_physical.v``
     - netlist
     - ``write_verilog``, without and with taps, fill, decap and supply connections
   * - ``quay_nms_func.sdc``, ``quay_nms_shift.sdc``
     - boundary constraints
     - the mode's SDC as read, written out plainly by port group
   * - ``quay_nms_pins.csv``
     - pin order
     - name, edge, layer, pin centre and order along the edge, read from the database

The abstract blocks M1 to M7 over the whole L and leaves the notch open on every layer, and in the strip outline the strip as well. Each pin is cut out of the obstruction with one track pitch of clearance. The supply pins ``VDD`` and ``VSS`` are the block's vertical M7 straps. M8 and M9 carry no obstruction, since they belong to the top's grid. ``make views`` reads the LEF back (``scripts/views/check_abstract.tcl``) and fails if an obstruction or a pin enters the keep-out, if any part of the L away from the pins is left open on M1 to M7, if a supply pin is missing, or if a pin's shape differs from the database. ``tests/checks/run_bad_inputs.sh`` shows it failing on an obstruction in the notch and on a LEF without ``VSS``.

The timing models are written from ``func`` with two changes (``scripts/views/model_func.sdc``):

- No driving cell is set, because ``write_timing_model`` would add the driver's delay to every arc of that input and the top would read hold too optimistically. With ``func`` read unchanged, the FF model's clock-to-output at the ``m_box_`` outputs came out 6.7 ps longer.
- Clock uncertainty is zero, because the top adds its own to every check against the model.

The block's 5% OCV derates stay in. Each corner is written in a session of its own, since with both corners loaded the FF model takes the SS clock-to-output and hides hold misses at the top. ``make views`` prints the clock-to-output, setup and hold of a few stream ports at both corners (``scripts/views/model_summary.py``) and fails if the FF model's clock-to-output is not below the SS model's. ``tests/checks/run_bad_inputs.sh`` shows that failure on the SS model filed under the FF name. ASAP7 has one extraction rule set, so the SS and FF SPEF files hold the same extraction and the corners differ only in their cell libraries. No TT views are written. The fakeram views are typical only, so every arc through a macro is an estimate at both corners, with the SDC's 10% derate on its delay arcs and none on its setup and hold checks.

The hand-off SDC files give the top's side of each budget as plain delays against ideal clocks. An input delay is the time that the top may take before the pin, and an output delay the time that it has after the pin, both counted from the mean clock arrival at the block's port registers. The driving cell and loads are the ones that the block was closed with.

From the routed database of the base of the current RTL, signed off in run signoff-12 (``runs/signoff-12.rst``), ``make views VARIANT=base`` in the same run gave these figures (``build/views/base/logs/``). Clock-to-output is read at 4 fF, and setup and hold are the larger of rise and fall.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean clock arrival at the registers, ``clk_core`` / ``clk_sys``
     - 323.2 / 76.5 ps
     - 212.4 / 52.7 ps
   * - clock to output, ``m_box_tdata[0]`` / ``m_box_tvalid``
     - 204.0 / 298.8 ps
     - 119.7 / 161.9 ps
   * - setup, ``s_head_tdata[0]`` / ``s_head_tvalid``
     - -139.2 / 90.9 ps
     - -121.2 / 11.6 ps
   * - hold, ``s_head_tdata[0]`` / ``s_head_tvalid``
     - 183.1 / 191.8 ps
     - 148.1 / 149.6 ps

A negative setup figure is a pin whose capture register the clock reaches later than the pin's data; the top counts it from the block's clock pin, with the mean arrival above. The abstract's read-back passed (19 M7 straps for each supply, every port in the LEF, no pin in the keep-out).

The strip of the current RTL was routed in the same run, and its views were built from its database after the routed ECO pass at commit 8b36230 (``runs/signoff-12.rst``). Its sign-off passed every check but ``[frozen]``, whose pin-order item stays open on its ``tool:`` row (see the README), so the strip is not formally signed off. ``make views VARIANT=strip`` passed, with the abstract's read-back (19 M7 straps for each supply, no obstruction in the keep-out), and ``make check-pin-order`` found the 284 kept pins equal to the base's.

.. list-table::
   :header-rows: 1

   * - Figure (strip, signoff-12)
     - SS
     - FF
   * - mean clock arrival at the registers, ``clk_core`` / ``clk_sys``
     - 328.1 / 82.3 ps
     - 218.2 / 60.0 ps
   * - clock to output, ``m_box_tdata[0]`` / ``m_box_tvalid``
     - 212.6 / 326.1 ps
     - 131.1 / 176.9 ps
   * - setup, ``s_head_tdata[0]`` / ``s_head_tvalid``
     - -130.0 / 74.4 ps
     - -114.5 / 9.8 ps
   * - hold, ``s_head_tdata[0]`` / ``s_head_tvalid``
     - 173.3 / 216.6 ps
     - 141.4 / 156.8 ps
