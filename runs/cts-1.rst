Clock tree run 1: macros on the register tree, SDC read again after the tree
============================================================================

Commit: 16a4fb3 (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``), run by ``make -f flow/flow.mk global-route`` on the run place-3 database, eight threads. The fixes are those that run cts-0 called for.

What the tools said
-------------------

Clock tree step::

   macro clock pins taken off the clock: 27
   macro clock pins joined to the register tree: 27
   [INFO RSZ-0046] Found 11686 endpoints with hold violations.
   final | ... | -65.810 | -8840.467 | u_candidate_sorter.u_store_b1_m1.u_macro/ce_in
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 84 hold buffers.
   worst slack max 0.03
   worst slack min -65.81

Global route, with the flow's repair after it (stopped, see below)::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   Total    2813511    782868   27.83%      0 / 0 / 0
   Total wirelength: 576027 um
   setup repair   final | ... | WNS 0.007 | ...
   [INFO RSZ-0046] Found 1196 endpoints with hold violations.
   hold repair    0 | ... | -101.287 | u_candidate_sorter.queue_entry[3][48]$_DFFE_PP_/D
                360 | ... |  -27.152 | u_row_buffers.u_heat_s0_h0.u_macro/addr_in[5]

Diagnosis
---------

- With the macros on the register tree and the port budgets counted from the built tree, setup is met after the tree (+0.03 ps) and after global route (+0.007 ps), where the stock step had fallen to -403 ps.
- Global route has no overflow and uses 28% of the resources, so the channels between the macros carry the wiring.
- Hold is the open problem. The tree step's repair stopped with 84 buffers because every further buffer on a macro input cost setup, and the worst misses sit at macro pins (``ce_in``, ``addr_in``), whose 50 ps hold requirement the tree's skew does not cover. Hold repair at global route reached -27.2 ps after 360 iterations and then spent 45 minutes in incremental global routes, switching off the non-default rules of one clock net after another, without a new figure. It was stopped as not converging, so the global-route database was not written.

Next
----

Hang the macro clock pins on leaves that arrive earlier than the ones beside them, or let the tree step's hold repair trade some setup margin, and judge the result at global route before detailed routing. Not run: detailed route, the fast corner, signoff timing.
