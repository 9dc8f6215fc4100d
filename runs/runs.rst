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

CI
--

``.ci/run`` on a clean clone of commit f741676, with an empty home folder, took
1,230 s and passed: the model self-test, ``signoff --only
lock,design,bench,mutants`` (mutants 375 s, 6 survivors in this draw), the flow
through global placement of variant ``ci`` (synthesis 2 min 31 s, global
placement 2 min 7 s), ``check_flow.tcl`` and ``check_floorplan.tcl``, and
``signoff --early`` on the placed database (lock, placement, exceptions, sdc and
constrained pass, 275 s).
