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
   * - placement_node_cache_timing (767ec3f)
     - detailed placement
     - -3.27
     - -0.0037
     - -11.7 (before the tree)
     - not run
     - not run
     - 26,302

CI
--

``.ci/run`` on a clean clone of commit f741676, with an empty home folder, took
1,230 s and passed: the model self-test, ``signoff --only
lock,design,bench,mutants`` (mutants 375 s, 6 survivors in this draw), the flow
through global placement of variant ``ci`` (synthesis 2 min 31 s, global
placement 2 min 7 s), ``check_flow.tcl`` and ``check_floorplan.tcl``, and
``signoff --early`` on the placed database (lock, placement, exceptions, sdc and
constrained pass, 275 s).

Project checks on bad inputs
----------------------------

``make check-cases`` (4 min 21 s, on the databases of the one-unit placement)
ran every project check on a missing database and on a bad one that a script
in ``tests/cases`` builds, and every run failed as it should:

.. code-block:: text

   slvt_bad: check_slvt fails as expected: FAIL: 40.6% of the cells are SLVT, over 32%
   utilization_bad: check_utilization fails as expected: FAIL: utilization 36.7% is not within 2 points of 46%
   mac_congestion_bad: check_mac_congestion fails as expected: FAIL: 1 layers over 90.0% in the MAC multiplier region
   floorplan_bad: l2_rr_data[5] does not stand directly over fb_rd_data[5]; chain 5 branches; 114 scan flops on no chain
   flow_bad: STA-366 port 'l2_sw_parity' not found; SRAMs overlap; _132912_/VDD is not on VDD
   every check failed on its missing and its bad input

``.ci/run`` on a clean clone of commit 767ec3f took 1,109 s and passed, with
mutants at 253 s and four survivors in its draw, and ``signoff --early`` clean
on lock, placement, exceptions, sdc and constrained (288 s).

Four-state check
----------------

``make check-x`` (Icarus 13, ``tests/xcheck_tb.sv``) printed ``XCHECK PASS`` on
commit 1f7938a: no control output is unknown in 200 cycles after both
resets, and an AHB read of ``ID`` returns 0x43534501. Icarus needed explicit
enum casts in the node cache and MAC buffer state assignments and a cast in
place of a part-select after a variable index in restore control; the twelve
bench runs give the same figures with them. With a copy of ``cse_l2_port.sv``
whose ``l2_rq_ready`` flop has no reset, the check fails:

.. code-block:: text

   XCHECK FAIL l2_rq_ready 20.702
   FATAL: tests/xcheck_tb.sv:131: control output l2_rq_ready is not 0 or 1
   check_x: failed, see build/xcheck/run.log

``.ci/run`` on a clean clone of commit 0873ecc (with the Icarus casts) took
1,173 s and passed, mutants at 272 s with four survivors.
