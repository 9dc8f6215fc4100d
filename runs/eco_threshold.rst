Threshold ECO on the routed database
====================================

Every LVT cell of the platform has an SLVT twin with the same footprint and
pins, so swapping a cell to its twin changes neither the routing nor the fill.
The threshold mode of ``flow/eco.tcl`` (``make eco-threshold``) extracts the
routed, filled database with the platform's rules, reads the result into both
corners, and runs ``repair_timing -setup`` with the threshold swap as its only
move. Both runs below started from the first full pass (``base/6_1_fill.odb``,
flow 1fd4fb7, RTL cf75993).

First run: the swaps opened 5,083 nets
--------------------------------------

The first run (flow of commit fd9d606, one round) wrote the database from the
session that ran the resizer. A swap calls the global router's callbacks, and
without a global route the first swap stopped the session:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

With the global route set up first (pin access 882 s, routing 10 s on the
existing guides) and the repair between ``global_route -start_incremental`` and
``-end_incremental``, the run swapped 1,183 cells:

.. code-block:: text

   eco: routed database, extracted parasitics, 3728 setup and 2137 hold paths with negative slack
   eco: 1183 cells swapped to another threshold, footprints unchanged
   eco: after the threshold swaps, extracted parasitics, 386 setup and 2294 hold paths with negative slack

The final report then read -57.25 ps of setup and -88.19 ps of hold, but the
whole sign-off run on that database showed why: ending the incremental route
had taken the wires of the nets on the swapped cells, and the extraction gave
those nets no parasitics, so the timing does not count.

.. code-block:: text

   fail opens: 5083 of 123162 nets open: l2_rq_ctx[2] (hold23989/A on M1 at 117.865 102.402 um does not reach port l2_rq_ctx[2]), ...
   fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS
   fail SS: 5083 of 123153 loaded nets have no or partial parasitics (unrouted or open?)

That sign-off run was stopped once ``lvs`` and ``parasitics`` had failed.

Second form
-----------

A swap made by ``swapMaster`` in a session that has read only the database
neither crashes nor touches a wire (tried on three cells of the first pass's
database). The resizer's session now only writes the swaps it picks to a file,
and ``flow/eco_apply.tcl`` makes them on the database in a session of its own,
checking each instance's old master and the twin's footprint. ``make
eco-threshold`` runs ``ECO_THRESHOLD_ROUNDS`` rounds (2), each against fresh
extraction, then the flow's final report and GDS.

Its run on the first pass's database (flow of commit 6987821, three threads)
picked the same 1,183 swaps in its first round, and ``eco_apply.tcl`` made
them. The second round's extraction of the result gave:

.. code-block:: text

   eco_apply: 1183 cells swapped
   worst slack max -152.68
   worst slack min -89.48
   tns max -34789.57
   eco: routed database, extracted parasitics, 1460 setup and 2141 hold paths with negative slack

.. list-table::
   :header-rows: 1

   * - extracted, both corners loaded
     - first full pass
     - after one round of swaps
   * - setup WNS at SS (ps)
     - -306.16
     - -152.68
   * - setup TNS (ns)
     - -248.7
     - -34.8
   * - paths failing setup
     - 3,728
     - 1,460
   * - hold WNS at FF (ps)
     - -93.34
     - -89.48

The second round was stopped before it wrote its swaps, to leave the memory to
the second pass's detailed route (38.6 GB), so neither the final report nor a
sign-off run has yet been made on this database, and its wires have not yet
been checked by sign-off's ``lvs``.

On the second pass
------------------

``make eco-threshold VARIANT=p2 ROUTE_THREADS=4`` (flow of commit 6987821) ran
both rounds on the routed second pass, then the final report and GDS:

.. code-block:: text

   eco: routed database, extracted parasitics, 3102 setup and 52 hold paths with negative slack
   eco: 1074 threshold swaps written to .../eco/eco_swaps_1.txt
   eco_apply: 1074 cells swapped
   eco: routed database, extracted parasitics, 625 setup and 53 hold paths with negative slack
   eco: 250 threshold swaps written to .../eco/eco_swaps_2.txt

.. list-table::
   :header-rows: 1

   * - extracted
     - second pass
     - after round 1
     - after round 2 (final report)
   * - setup WNS at SS (ps)
     - -116.43
     - -71.77
     - -71.77
   * - setup TNS (ns)
     - -96.1
     - -9.43
     - -5.76
   * - paths failing setup
     - 3,102
     - 625
     - not counted
   * - hold WNS at FF (ps)
     - -25.01
     - -24.98
     - -24.98
   * - SLVT cells
     - not measured
     -
     - 2.5% (``check_slvt.tcl``)

The second round lowered the total but not the worst path, which already runs
on SLVT cells where swapping helps; it is the node cache's counter increment
into node bank 3 and needs a shorter path or a later SRAM clock.

``signoff run --only slack,clocks,electrical,lvs,parasitics,routing`` on the
result (synthesis of the second pass, ``eco/6_final.odb`` and ``.gds``, six
jobs, 29 min) passed ``lvs``, ``parasitics`` and ``routing``, so the swaps left
every wire in place; ``clocks`` failed on port skew as before the ECO (58.1 ps,
7 of 706 over) and on its stale pending row for clock-pin slew, which passes.
It read:

.. code-block:: text

   fail setup/func/SS: -0.071768 ns (at least 0), u_sync.rst_q$_DFF_P_/QN to clock_gate_split_2094/ENA; 300 of 46544 endpoints miss, by 5.757 ns in all
   fail hold/func/FF: -0.02498 ns (at least 0), u_node_cache.fill_beat[1][108]$_DFFE_PP_/QN to u_node_cache.fill_beat[2][108]$_DFFE_PP_/SI; 48 of 46443 endpoints miss, by 0.4404 ns in all
   fail slew/func/SS: 77 pins over; worst place24235/A 0.4759 ns (at most 0.32)

The worst setup path is now the synchronized reset into a split gate's
enable.

Whole sign-off run
------------------

The configuration in ``signoff/`` names the ECO variant (commit 5347b52, its
pending rows describing this database). The whole sign-off run on the second
pass after its threshold ECO, from a copy of that configuration naming the
second pass's synthesis netlist (the base variant in the build folder still
held the first pass's), with the RTL of commit c085b5b, eight jobs, 73 min and
``--record``, gave SIGNOFF OPEN: 25 checks
pass, and slack, clocks and electrical fail only on their pending rows.
``equiv`` and ``rtl`` pass the second pass's netlist against the new RTL; the
``rtl`` check notes that 105 of 64,715 compare points (the MAC multiplier's
``full_q``) rest on 20,000 random cycles rather than a proof.

.. code-block:: text

   fail setup/func/SS: -0.071768 ns (at least 0), u_sync.rst_q$_DFF_P_/QN to clock_gate_split_2094/ENA; 300 of 46544 endpoints miss, by 5.757 ns in all
   fail hold/func/FF: -0.02498 ns (at least 0), u_node_cache.fill_beat[1][108]$_DFFE_PP_/QN to u_node_cache.fill_beat[2][108]$_DFFE_PP_/SI; 48 of 46443 endpoints miss, by 0.4404 ns in all
   fail port_skew/func/SS/clk: 0.058098 ns (at most 0.04705), u_fb_port.fb_rd_ready$_SDFF_PP0_/CLK at 0.4356, mean 0.3775; 7 of 706 port registers over
   fail slew/func/SS: 77 pins over; worst place24235/A 0.4759 ns (at most 0.32), u_node_cache.fill_beat[0][83]$_DFFE_PP_/D 0.4688 ns (at most 0.32)
   figures: ... cell_area_um2=18128 wire_length_um=1.2752e+06 power_mw=86.01 period_ns=0.941 setup_slack_ns=-0.071768 hold_slack_ns=-0.02498 timed_endpoints=93878 ...
   SIGNOFF OPEN nilgai_cse (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
