Threshold ECO on the routed database
====================================

``make eco-threshold VARIANT=base ROUTE_THREADS=4`` ran ``flow/eco.tcl`` in
its threshold mode on the filled, routed database of the first full pass
(``base/6_1_fill.odb``, flow 1fd4fb7, RTL cf75993), at the flow of commit
fd9d606 less the rounds (one round, written into variant ``eco``). The
flow's final report then extracted the result and read it into each corner.

Method
------

Every LVT cell of the platform has an SLVT twin with the same footprint and
pins, so a swap changes neither the routing nor the fill. The stage extracts
the routed database with the platform's rules, reads the result into both
corners, and runs ``repair_timing -setup`` with the threshold swap as its only
move. A check after the repair stops the stage if any swapped cell changed its
footprint. The global route is set up first (pin access 882 s, routing 10 s on
the existing guides), because a swap calls the router's callbacks, and the
first attempt without it stopped on the first swap:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

Result
------

.. code-block:: text

   eco: routed database, extracted parasitics, 3728 setup and 2137 hold paths with negative slack
       final |       0 |    1183 |        0 |      0 |     0 |    +0.0% | -152.682 |    -7855.9 |   -34789.3 |   1460 | u_node_cache.g_bank\[1\].u_nodes.u_ram/wd_in[108]
   eco: 1183 cells swapped to another threshold, footprints unchanged
   eco: after the threshold swaps, extracted parasitics, 386 setup and 2294 hold paths with negative slack

.. list-table::
   :header-rows: 1

   * -
     - before (first full pass)
     - after one round
   * - setup WNS at SS (ps)
     - -306.16
     - -57.25
   * - setup TNS at SS (ns)
     - -248.7
     - -5.98
   * - paths failing setup
     - 3,728
     - 386
   * - hold WNS at FF (ps)
     - -93.34
     - -88.19
   * - SLVT cells
     - 0.6%
     - 1.5%

The resizer's own figure (-152.7 ps) is far below the extraction's because it
estimates again every net whose driver it swaps, with the fitted wire RC, and
those estimates exceed the extracted values on the short nets that dominate
(run record "Wire RC calibration"); a second round against fresh extraction
starts from the extracted figures, and the stage now runs
``ECO_THRESHOLD_ROUNDS`` rounds (2). The worst path after the round runs from
a scan flop of the save unit through eleven gates into ``u_save.window_q[2]``
(-57.3 ps); hold is unchanged, since a swap to a faster threshold can only
shorten paths, and hold needs buffers and therefore rerouting.

Not run on this database: the whole sign-off run (started separately, see
``runs/runs.rst``), and a second round.
