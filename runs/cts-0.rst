Clock tree run 0: the flow's own tree on the place-3 database
=============================================================

Commit: 501dc0e with the ``global-route`` rule of ``flow/flow.mk``, which runs the flow's stock clock tree step and global route on the run place-3 database. No hook of our own was given to the tree step. The run was made to see how far the stock step is from the plan's clock structure.

What the tools said
-------------------

::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 115 sinks.
   [INFO CTS-0010]  Clock net "_51075_" has 1381 sinks.
   ...
   [INFO RSZ-0032] Inserted 12833 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   final | ... | WNS -403.246 | TNS -31578.016 | u_head_input.port_tlast$_DFFE_PP_/D

The step stopped in hold repair after inserting 12,833 hold buffers, and setup had fallen to -403 ps, the worst endpoint being an ``s_head`` port register.

Diagnosis
---------

- The tree builder put the 27 macro clock pins, together with the clock gates' clock pins, on a separate macro tree. The SRAMs were then clocked far from the registers that drive their inputs, and each of the 1,782 SRAM inputs, which need 50 ps of hold, asked for a chain of buffers.
- The port budgets were still counted from the ideal clock, since the SDC was not read again once the tree existed, so every port register showed the whole insertion delay as a setup loss.

Fix for the next run
--------------------

This is the plan's clock structure, not yet written: disconnect the macro clock pins before the tree is built and hang each on the register tree next to its logic afterwards; estimate clock wires on M5 (``set_wire_rc -clock``); set ``SKIP_CTS_REPAIR_TIMING`` and, after the tree, set ``clock_tree_built``, read the SDC again so that ``at_mean_arrival`` counts from the built tree, then repair setup and hold.
