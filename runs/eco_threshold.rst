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
