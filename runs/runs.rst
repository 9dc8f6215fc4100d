Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps, SS)
     - TNS (ns, SS)
     - hold WNS (ps, FF)
     - overflow
     - DRC
     - area (um2)
   * - first_placement (N_ROUND_UNITS 2)
     - detailed placement
     - -4.7
     - -0.24
     - -11.8 (before the tree)
     - not run
     - not run
     - 27,569
   * - placement_one_unit (N_ROUND_UNITS 1)
     - detailed placement
     - -15.7
     - -5.15
     - -12.3 (before the tree)
     - not run
     - not run
     - 26,377
