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
