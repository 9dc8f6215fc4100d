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
   * - first_full_pass, placement (flow 6fdede8, RTL cf75993)
     - detailed placement
     - +7.82
     - 0
     - not measured (before the tree)
     - not run
     - not run
     - 26,323 at floorplan
   * - first_full_pass, clock_tree (flow 918175d)
     - clock tree and repair
     - -9.11
     - -0.038
     - -86.1
     - not run
     - not run
     - not reported
   * - first_full_pass, global route (flow 918175d)
     - global route, no repair
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - not reported
   * - first_full_pass, detailed route (flow 918175d)
     - detailed route, stopped in its third round
     - not measured
     - not measured
     - not measured
     - 0
     - 38,893 after the first round, 5,410 after the second
     - not reported
   * - first_full_pass, second detailed route, final report (flow 1fd4fb7)
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -306.2
     - -248.7
     - -93.3
     - 0
     - router 0; sign-off drc 0 in the rules judged
     - 17,776 cells and 10,486 SRAMs
   * - eco_threshold on the first full pass (fd9d606, one round)
     - threshold swaps, final report; 5,083 nets left open
     - -57.25, not valid (open nets have no parasitics)
     - -5.98, not valid
     - -88.19, not valid
     - 0
     - sign-off lvs: 5,083 opens, 23 shapes missing from the GDS
     - 1,183 cells swapped, no area change
   * - eco_threshold on the first full pass (6987821, swaps made in a session of their own)
     - one round of threshold swaps, extracted in the next round's session
     - -152.68
     - -34.8
     - -89.48
     - 0
     - not yet checked
     - 1,183 cells swapped, no area change
   * - clock_tree_leaves trials on the first pass's placement (4608d7a)
     - clock tree, before repair
     - see the record
     - see the record
     - 3,526 misses (kept tree), 1,644 with the scan order
     - not run
     - not run
     - not reported
   * - p1: first pass's synthesis, 45% density, split gates (stopped)
     - global route
     - -99.3 after the tree, -215.6 on global route
     - -112.8, -224.1
     - -18.8 after the tree (14,806 hold buffers), -56.8 on global route
     - 0 (32.0% used)
     - not run
     - not reported
   * - second_pass (p2), flow of 4608d7a with the fitted wire RC
     - global route with repair
     - -1.65 placed, -156.2 after the tree, -222.8 on global route, -106.3 after its repair
     - -0.003, -189.5, -257.0, -105.3
     - +6.8 after the tree (7,216 buffers), -76.4 on global route
     - 0 (32.2% used)
     - not yet run
     - not reported
   * - second_pass (p2), global route with the second full route (9602d5c), detailed route, final report
     - GDS
     - -110.6 on global route after repair; -116.43 extracted
     - -125.6; -96.1 extracted
     - -21.4 on global route; -25.01 extracted (FF)
     - 0 (32.18% used)
     - router 0 after seven rounds (34,436 after the first), 53 min on twelve threads, peak 46.4 GB
     - not reported
   * - second_pass (p2), whole sign-off run (SIGNOFF FAIL, 24 pass)
     - sign-off
     - -116.4, 3,102 endpoints
     - -96.05
     - -25.0, 47 endpoints
     - 0
     - drc, lvs and routing pass
     - 18,128 cells and 10,486 SRAMs
   * - eco_threshold on the second pass (6987821, two rounds, 1,324 swaps)
     - final report and sign-off slack, clocks, electrical, lvs
     - -71.77, 300 endpoints
     - -5.76
     - -24.98, 48 endpoints
     - 0
     - lvs passes
     - SLVT 2.5% of the cells
   * - second pass after the threshold ECO, whole sign-off run on the configured files (SIGNOFF OPEN, 25 pass)
     - sign-off, figures recorded in runs/signoff.csv
     - -71.77, 300 endpoints
     - -5.76
     - -24.98, 48 endpoints (FF)
     - 0
     - drc, lvs and routing pass
     - 18,128 cells and SRAMs; 86.0 mW at TT
   * - third_pass p3 (RTL c085b5b, flow c085b5b: rst_q kept, counter halves, no delay buffers)
     - global route, repair stopped (GRT-0229)
     - -1.31 placed, -52.7 after the tree, -311.0 on global route before repair
     - -0.001, -12.6, -362.7
     - +9.6 after the tree (6,917 buffers), -141.2 on global route
     - 0 (32.5% used)
     - not run
     - not reported
   * - third_pass p4 (flow 3bcc84d: only registers padded)
     - global route, repair stopped (GRT-0229)
     - -8.36 after the tree, -223.5 on global route before repair
     - -0.050, -211.5
     - +9.6 after the tree (6,846 buffers), -123.7 on global route
     - 0 (32.4% used)
     - not run
     - not reported
   * - third_pass p4, repair outside the incremental mode (flow f1e29c6)
     - global route after repair, stopped (GRT-0116, one edge over)
     - setup repair 1,092 s, not reported after it
     - not reported
     - hold repair 1,979 s, 2,661 buffers
     - 1 edge on M4 after 30 rounds (32.9% used)
     - not run
     - not reported
   * - third_pass p4, global route with the overflow allowance (flow 5347b52)
     - global route after repair
     - -113.28 after repair
     - -30.9
     - -27.73 after repair (2,661 buffers)
     - 1 edge on M4, left to detailed routing (32.9% used)
     - 32,668 after the first round (22.7 min, 42.4 GB; 47.1 GB in the second); end not recorded
     - not reported
   * - third_pass p5 (p4 with -distance_between_buffers 40), tree stage and a global-route probe
     - global route, no repair
     - -15.58 after the tree, -175.65 on the probe's global route
     - -1.39 after the tree
     - +4.5 after the tree (8,457 buffers), -70.6 on the probe
     - not reported
     - not run
     - not reported
   * - fourth_pass, make signoff from a clean checkout (flow bec1ae5, resistance-aware global route)
     - GDS, ECO and the whole sign-off run (SIGNOFF FAIL, 24 checks pass; 5 h 4 min in all)
     - -82.50 after global-route repair, -94.00 routed and extracted, +0.88 after the ECO's 33 swaps (final report and sign-off)
     - -2.60 at global route, -2.68 routed, 0 after the ECO
     - -1.17 at global route (881 buffers), -5.33 after the ECO (35 endpoints in the final report, 10 in sign-off)
     - none before or after repair (32.2% and 32.3% used)
     - 0 after eight rounds (1 h 17 min, twelve threads, peak 47.0 GB)
     - not reported
   * - fourth_pass gfix: repair round on the final global route of that run, on its database read back (flow 9e743ca)
     - global route after the round
     - +5.70
     - 0
     - -1.17
     - 0 edges over (incremental route)
     - not run
     - not reported
   * - fourth_pass p6: the whole global-route stage of flow 9e743ca from the same tree database
     - global route after the final round
     - -82.50 after the full route, +0.90 after the round
     - 0
     - -1.17
     - 0 edges over after either route
     - not run
     - not reported
   * - fourth_pass clk4: the ECO's clock round on a copy of the signed database (flow 5b9650d)
     - ECO, clock round (no routing)
     - +0.88 (unchanged)
     - 0
     - -5.33 -> +0.89 (shift) and +1.43 (func), timed as sign-off in a project session
     - not changed
     - not changed
     - not reported
   * - fifth_pass, make signoff from a clean checkout (35c1fa2: final-route repair round and the ECO's clock round)
     - GDS, ECO and the whole sign-off run (SIGNOFF OPEN, 26 checks pass, open: electrical, slew)
     - +0.90 after the global-route stage, -27.10 routed and extracted, +1.43 after 14 threshold swaps, +1.33 after 24 clock swaps and in sign-off
     - 0 at global route, -0.11 routed, 0 after the ECO
     - -1.17 at global route, -5.86 routed, +1.36 in sign-off (func and shift)
     - none (32.31% used)
     - 0 after seven rounds (1 h 12 min 30 s, twelve threads, peak 47.6 GB); sign-off drc 0
     - 18,137 (cells), die 58,004
   * - fifth_pass s20: the global-route stage of flow f5b1421 (20% slew margin in the final round) from that run's tree database
     - global route after the final round
     - +0.95
     - 0
     - -1.17
     - 0 edges over
     - not run
     - not reported
   * - sixth_pass, make signoff from a clean checkout (bb37985, fast-forwarded to 9e6f439: the 20% slew margin routed)
     - GDS, ECO and the whole sign-off run (SIGNOFF FAIL, 26 checks pass, slack fails on one hold endpoint in mode shift at FF, -0.65 ps)
     - +0.95 after the global-route stage, -13.76 routed and extracted, +0.59 after 4 threshold swaps, 21 clock swaps and in sign-off
     - 0 at global route, -0.06 routed, 0 after the ECO
     - -1.17 at global route, -5.66 routed, -0.65 in sign-off (shift, FF; func +0.25)
     - none (32.29% used)
     - 0 after seven rounds (45 min 51 s, twelve threads, peak 47.6 GB); sign-off drc 0
     - 18,160 (cells), die 58,004
   * - sixth_pass restart from the ECO's new step (7cedbbb, eco-clock-corners: 2 clock swaps), sign-off again
     - ECO, final report, GDS and the whole sign-off run (SIGNOFF PASS, 27 checks)
     - +0.59 in sign-off (func SS), +160.2 TT, +224.4 FF
     - 0
     - +2.02 in sign-off (func and shift, FF)
     - as above
     - sign-off drc 0, router 0
     - 18,160 (cells), die 58,004
   * - pin_channels pins: the cells on the SRAM pins bound to the pin channels in global placement (scripts/pin_groups.tcl)
     - detailed placement
     - -167.92 on the fitted wire RC (the place stage's own repair, on the platform's, ended at -3.19)
     - -103.96
     - not run
     - not run
     - not run
     - not reported
   * - pin_channels units: the node cache's and staging's registers bound to their zones
     - detailed placement
     - -343.13 (own repair: -162.73)
     - -49.89
     - not run
     - not run
     - not run
     - not reported
   * - pin_channels rcfix: the flow's placement with its setup repair on the fitted wire RC
     - detailed placement
     - -7.74 (the flow's placement without it: -92.69)
     - -0.19 (-28.41)
     - not run
     - not run
     - not run
     - not reported
   * - pin_channels pinsrc: pins with the repair of rcfix
     - placement repair, stopped
     - -33.88 after 1,380 repair iterations (-204.64 at their start)
     - -2.33
     - not run
     - not run
     - not run
     - not reported
   * - seventh run, make signoff from a clean checkout (93b4500, fast-forwarded to the release 1.1 steps): release 1.0
     - SIGNOFF PASS, 27 checks; release 1.1 part stopped during its route
     - +0.59
     - 0
     - +2.02
     - none
     - 0
     - 55,305 (final report)
   * - release11 first patch (2a2e4ca): the patched error's whole cone, routed with the others held
     - routed, extracted (ECO round)
     - -201.22
     - -17.08
     - -45.31
     - none
     - 0 (router)
     - not reported
   * - release11 last patch (error kept, one gate; new loads on copies and buffers; new cells sized), placement estimate
     - placed
     - -31.8
     - not reported
     - not run
     - not run
     - not run
     - not reported
   * - release11 last patch routed (955 nets), filled, extracted (first ECO round)
     - routed, extracted
     - -2.55
     - -0.004
     - -51.50
     - none
     - 0 (router)
     - not reported
   * - release11 gate above its leaf (9321e3d), 955 nets routed, ECO rounds, whole sign-off run
     - SIGNOFF FAIL, 24 checks pass (routing, drc, lvs, parasitics, clocks fail)
     - +0.67 (sign-off, SS)
     - 0
     - +1.67 (sign-off, FF)
     - none
     - 283 routing markers, 82 deck markers in 128 windows, 19 open nets
     - 18,175.8 um2 of cells
   * - release11 after the fixes (open nets listed, ICGx2 gate), 974 nets routed, ECO rounds, sign-off checks one by one
     - routed; routing fails, lvs, parasitics, clocks, slack, frozen, goals pass
     - +2.53 (sign-off, SS)
     - 0
     - +2.01 (sign-off, FF)
     - none
     - 280 routing markers, 0 open nets
     - not reported
   * - release11 route repair rounds by hand (eco/route.sh scripts, database of 4c5f05c), three rounds, filled, ECO rounds, sign-off checks one by one
     - routed; routing (0 markers), drc, lvs, parasitics, slack pass (8 checks run)
     - +3.26 (sign-off, SS)
     - 0
     - +2.01 (sign-off, FF)
     - none
     - 0 routing markers; 1 left in the router's own check
     - not reported
   * - release11 make release11-route from end to end (b547fbc), two repairs, 8 markers left to sign-off; filled, ECO rounds, final; make signoff-run-eco
     - SIGNOFF PASS nilgai_cse_eco, 29 checks
     - +3.26 (sign-off, SS)
     - 0
     - +1.80 (sign-off, FF, shift mode)
     - none
     - 0 routing markers, drc clean; 8 in the router's own check left to sign-off
     - 18,175.9 cell area (sign-off record)
   * - errcount probe (5b9f856: ERROR_COUNT taken into the RTL), the flow from a clean folder to global route, eight threads
     - global route after the final repair round
     - -74.70 after the tree, -85.39 on the full route after repair, -7.74 after the final round
     - -36.72 after the tree, -0.014 after the final round
     - +9.87 after the tree, -12.69 after the final round
     - 0 edges over
     - not run
     - not reported (104,036 synthesized cells)
   * - mended probe (fb1c629: ERROR_COUNT and the mends of four defects), the same stages
     - global route after the final repair round
     - -44.66 after the tree, -82.45 on the full route after repair, +0.20 after the final round
     - -24.31 after the tree, 0 after the final round
     - +3.03 after the tree, -2.51 after repair, -12.58 after the final round
     - 0 edges over
     - not run
     - not reported (103,972 synthesized cells)
   * - make signoff of the mended RTL (ec866d1, flow e1dc6fc) from an empty build folder, ECO stage, whole sign-off run
     - SIGNOFF FAIL, 26 checks pass; slack (2 hold endpoints) and rtl (re-encoded ``u_ahb.state``) fail
     - +6.25 (sign-off, SS)
     - 0
     - -0.11 (sign-off, FF, mode shift)
     - 0 edges over
     - router 0 after seven rounds; sign-off drc, lvs and routing pass
     - 18,128.6 cell area (sign-off record)
   * - the stages of make signoff on the RTL of 4ce1828 (flow a1174ab) from an empty build folder, ECO stage, whole sign-off run (``runs/hang_mends.rst``)
     - SIGNOFF FAIL, 25 checks pass; clocks (clock-pin slew 128.9 ps at TT below the unsplit ``hclk`` gates) and rtl (``u_node_cache.read_next[0]`` folded) fail
     - +1.77 after the global-route stage, +2.73 in sign-off (SS)
     - 0
     - +9.96 at global route, +1.06 in sign-off (FF)
     - 0 edges over
     - router 0 after eight rounds; sign-off drc, lvs and routing pass
     - 18,081.9 cell area (sign-off record)
   * - make signoff on a checkout of the RTL and flow of d4f1d11 from an empty build folder, ECO stage, whole sign-off run (``runs/hclk_tree.rst``)
     - SIGNOFF FAIL, 25 checks pass; clocks passes (52.2 ps); electrical (14 scan-enable pins at up to 327.6 ps at FF against 320) and rtl (``u_regs.root_high`` merged by synthesis) fail
     - +0.41 after the global-route stage, +0.42 in sign-off (SS)
     - 0
     - +6.50 at global route, +2.04 in sign-off (FF)
     - 0 edges over
     - router 0 after eight rounds; sign-off drc, lvs and routing pass
     - 18,149.5 cell area (sign-off record)
   * - make signoff-routed at 2dd0bb0 on the routed database of the row above: ECO stage with the slew round first (design routed again from its guides), whole sign-off run (``runs/slew_round.rst``)
     - **SIGNOFF PASS**, 27 checks pass, the rest not applicable
     - -22.17 before the threshold rounds, +0.215 in sign-off (SS)
     - 0
     - +1.62 after the route (two-corner session), +1.14 in sign-off (FF, shift)
     - not routed globally again (guides kept)
     - router 0 after seven rounds; sign-off drc, lvs and routing pass
     - 18,149.5 cell area (sign-off record)
   * - make signoff on a clean clone of 4f5c762 from an empty build folder on a new machine, stopped in the ECO stage's detailed route (``runs/rebuild.rst``)
     - ECO stage's detailed route (33,961 and 4,620 violations after its first two rounds, as the signed-off run); no sign-off run
     - +0.41 after the global-route stage (SS), as run 1
     - 0
     - +6.50 at global route (FF), as run 1
     - 0 edges over
     - flow's route: router 0 after eight rounds, as run 1
     - not reported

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

The same bench on the flow's synthesis of d4f1d11 (``make check-x-netlist``)
fails with the first ``clk`` edge 0.44 ns late or more, from the link
handshake's ``hold``; the trace and a mend tried on a copy of the RTL are in
``runs/link_xcheck.rst``.

``.ci/run`` on a clean clone of commit 245db4f, with coverage now in the
function checks, took 1,210 s and passed: mutants at 310 s, coverage 26 s, the
flow through global placement of variant ``ci`` with its checks, and
``signoff --early`` (exceptions, sdc and constrained at about 360 s).

Scan shift and clock report
---------------------------

``scripts/scan_shift.sh`` on a copy of the placed database of commit cf75993
(1 min 47 s, Verilator, cells modelled from Liberty) measured every chain at its
flop count: chains 0 to 14 at 1,397 flops and chain 15 at 143, all inverting.
On the same database with ``tests/cases/scan_shift_bad.tcl`` applied it failed:

.. code-block:: text

   SCAN FAIL chain 3 is 1396 flops long, not 1397
   SCAN FAIL scan_out[7] shows scan_in[8] after 1397 cycles
   SCAN FAIL scan_out[8] shows scan_in[7] after 1397 cycles
   SCAN FAIL scan_out[12] repeats no scan input within 2794 cycles
   SCAN FAIL 4 faults

``scripts/clock_report.tcl`` on the release clock-tree database gave the
figures in ``runs/clock_tree.rst`` (about 2 minutes, one session a corner). On
the tree database with ``tests/cases/clock_report_bad.tcl`` applied, which
takes the tree of ``clk`` out, and on the placed database before the tree, it
failed:

.. code-block:: text

   FAIL: slow: the clock tree of clk is not built: 20964 of 20964 registers reach the port through no clock buffer
   FAIL: fast: the clock tree of clk is not built: 20964 of 20964 registers reach the port through no clock buffer

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` at commit 85189e6
(508 s at four jobs) passed all five: lines 99.42%, branches 99.25%, mutants
90% of 30 and 95% of 20 in control logic, with the four survivors of earlier
draws. ``make unit`` (77 s) passed with the new unit checks, each of which
failed on its mutant in a copy of the RTL.

``.ci/run`` on a clean clone of commit df68e4e (the ECO stage and the
sign-off configuration of the first full pass), with an empty home folder,
took 969 s and passed: mutants 276 s, coverage 23 s, the flow through global
placement of variant ``ci`` with ``check_flow.tcl`` and ``check_floorplan.tcl``
(now with its wire decoder, on a database without wires), and
``signoff --early`` (exceptions, sdc and constrained at about 270 s). It ran
beside the ECO attempt on eight threads.
