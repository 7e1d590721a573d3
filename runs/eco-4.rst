ECO run 4: the full reroute, and the cells the ECO could use
=============================================================

Run eco-4 was ``make -f flow/flow.mk eco NUM_CORES=12`` on the base restored to pass 4, with the changes of eco-3 (database written before extraction, bracket-free names, port buffers only where no buffer drives the port), alone on the machine. It repaired 10 setup endpoints (WNS +10.9 ps in its own view), 2 slew nets and 113 hold endpoints, legalised 120 new or resized cells, and routed every signal net again from the updated guides (0 router markers). In its session the routed result read -12.93 ps of setup and +4.70 ps of hold.

Sign-off 1.6d on it (not recorded; ``build/signoff/quay_nms-base``):

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-4 (pass 4)
     - eco-3
     - eco-4
   * - routing
     - pass
     - fail (14,215 M2 min-area markers and more)
     - pass
   * - lvs
     - pass
     - fail (9 wire ends)
     - pass
   * - parasitics, power, ir
     - pass
     - fail, error, error
     - pass (IR and power figures in runs/signoff.csv are from signoff-4)
   * - electrical
     - one pin at 324.3 ps
     - pass
     - pass; sign-off asks to remove the pending row
   * - setup at SS
     - -6.1 ps, 5 endpoints
     - -19.0 ps, 1 endpoint
     - **-12.9 ps, 1 endpoint**
   * - hold at FF
     - -7.2 ps, 4 endpoints
     - met
     - met

The one miss is the same endpoint in eco-3 and eco-4, ``u_candidate_sorter.evict_step[0]`` to ``u_list_b1.u_macro/wd_in[4]``::

   _73934_/Y (OAI21x1)      0.0201   0.7823
   hold19153/Y (HB4xp67)    0.1357   0.9181
   hold13265/Y (HB2xp67)    0.0733   0.9913
   _73940_/Y (OA21x2)       0.0556   1.0469
   hold19154/Y (HB4xp67)    0.1980   1.2449
   u_list_b1.u_macro/wd_in[4]          1.2522   slack -0.0129

Two HB4xp67 cells in eco-4 too, although the ECO freed only HB1 and HB2: ``load_design`` sets no dont-use cells (each of the flow's own steps calls ``set_dont_use`` itself), so the ECO sessions could use every cell of the library, and the repair took the slowest delay cell for all 113 hold buffers. The netlist of eco-4 differs from pass 4 in HB4xp67 (113 new) and in threshold-voltage swaps; no other cell of the flow's dont-use list appeared. The ECO now calls ``set_dont_use`` with the flow's list before freeing HB1 and HB2.

The second cause of the miss is the full reroute: every net got new wires, and the repair had judged setup before routing. Run eco-5 tried an ECO that keeps the untouched wires and stopped three times in its router (runs/eco-5.rst); run eco-6 is eco-4's form with ``set_dont_use``.
