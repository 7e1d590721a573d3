ECO run 6: the full reroute with the flow's dont-use list (not finished)
=======================================================================

Run eco-6 is ``make -f flow/flow.mk eco NUM_CORES=12`` with the ECO stage of this release, on pass 4 (variant ``eco8`` of the build folder), started at 19:01. It is eco-4's form (one session, every signal wire routed again, database written before the extraction) with ``set_dont_use`` of the flow's list before HB1 and HB2 are freed. Its repair matched eco-5's starts: 21 cells resized (4 up, 17 to another threshold voltage), 114 hold buffers, 136 cells new or resized, 236 changed nets, legalised with no failure. Its router passed the point where eco-5 had stopped with DRT-1231, and read::

   [INFO DRT-0199]   Number of violations = 27104.
   [INFO DRT-0199]   Number of violations = 4459.
   [INFO DRT-0199]   Number of violations = 3980.

It was still routing when the release had to be made, and it was stopped with the session, so it has no routed result and no sign-off run. The release's base figures stay those of signoff-5 (eco-4).
