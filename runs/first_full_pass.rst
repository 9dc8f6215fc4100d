First full pass
===============

The first pass took the RTL of commit cf75993 through every stage of the flow
in ``build/flow``: synthesis, floorplan and placement from a clean folder, then
the clock tree and routing with the flow of commit 918175d (321defc for the
final report and the GDS). Every stage ran at eight threads except detailed
routing, at twelve.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory (GB)
     - result
   * - synthesis
     - 2 min 29 s
     - 0.5
     - 101,250 cells
   * - floorplan, macros, taps, grid
     - 58 s
     - 1.1
     - utilization 46.1% (scan netlist in the outline)
   * - global placement
     - 9 min 27 s
     - 2.1
     -
   * - resizing and detailed placement
     - 3 min 10 s
     - 1.5
     - WNS +7.8 ps at SS after placement repair, 99,982 cells
   * - clock tree and repair
     - 13 min 12 s
     - 2.4
     - WNS -9.1 ps, TNS -0.038 ns, hold -86.1 ps (``runs/clock_tree.rst``)
   * - global route
     - 14 min 19 s
     - 4.1
     - no overflow, 1,395,664 um
   * - detailed route
     - stopped in its third round after 1 h 27 min
     - 46.6
     - 38,893 violations after the first round, 5,410 after the second
   * - fill, final report, GDS
     - not run
     -
     -

A clean clone of commit 38862ad, run with ``make signoff`` at the same time,
rebuilt the clock-tree database bit for bit (``4_cts.odb``, SHA-1 ba9c4cd1),
synthesis included, before it was stopped to leave the cores to this run.

Global route
------------

The per-layer adjustments of ``flow/global_route.tcl`` came from a first global
route of the first tree at an even 0.25, which had no overflow and used 35% of
M2 to M4 and M6 but 14% of M5 and 3% of M7. With them the router needed 13
extra rounds to clear its overflow (6 min, against 3) and the wire grew by 4%,
and demand moved off M2:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              785563        325221           41.40%             0 /  0 /  0
   M3             1362667        509255           37.37%             0 /  0 /  0
   M4             1129573        494954           43.82%             0 /  0 /  0
   M5             1487889        274457           18.45%             0 /  0 /  0
   M6              946470        383177           40.48%             0 /  0 /  0
   M7             1150560         41051            3.57%             0 /  0 /  0
   Total          6862722       2028115           29.55%             0 /  0 /  0

``check_mac_congestion.tcl`` on the tree database, routed with the same
settings, gave the MAC multiplier region 42.8% on M6, the highest layer, against
90%:

.. code-block:: text

   layer   demand um    free um    usage
   M2           9370      39935    23.5%
   M3          16695      49742    33.6%
   M4          11485      37435    30.7%
   M5           4873      34802    14.0%
   M6          10302      24093    42.8%
   M7              0      25962     0.0%

Repair at global route
----------------------

The first routed attempt repaired timing at global route as the stock flow
does. Setup came to -6.5 ps (17 endpoints) in 14 minutes. Hold repair on the
global route's parasitics then found 5,156 endpoints and inserted a buffer
every few seconds, because each insertion reroutes its nets; it was stopped
after 15 minutes, about a tenth of the way. A second attempt repaired hold on
placement estimates instead, which are smaller than routed wire delays and so
the safer for hold. It closed all 4,300 endpoints in minutes (2,280 buffers),
but the incremental router had not seen the new nets, and the detailed
placement after it crashed inside the router:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    6# dpl::Opendp::updateDbInstLocations() in /usr/local/bin/openroad.bin

The flow now routes without repair at global route
(``SKIP_INCREMENTAL_REPAIR``), so the routed design carries the timing of the
clock-tree stage plus the routed wires. Repair after routing is the ECO stage,
which is not written yet.

Detailed route
--------------

Detailed routing ran on twelve threads from the global route's guides, M1 to
M7. Its first round took 35 min 28 s of wall time (6 h 35 min of CPU) and
peaked at 46.6 GB of the machine's 47, so a swap file was added while it ran.
It left 38,893 violations, most of them on M2, where pin access, the end of
line keep-out and spacing crowd the rails' neighbours:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    532      0    484      0    150      0     31      0
   EOL                  0   1453      0    294      0    331      0     46      0     20      0      2
   Metal Spacing      151    798      0   2294      0   1063      0    301      0     57      0      7
   Recheck             39   6277      0   4362      0   1560      0    467      0    148      0     26
   Short                0   2273     87    806     53    894     89    479     36    391     10     15
   eolKeepOut           0   9993      0   1142      0   1390      0    243      0     93      0      6

The second round took 50 min 56 s and left 5,410 violations, so the router was
converging, again mostly end-of-line keep-out and spacing on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    134      0     63      0     15      0      1
   EOL                  0    329      0     63      0     47      0      3      0      2      0
   Metal Spacing       92    106      0    853      0    115      0     23      0      5      0
   Recheck             20    537      0    395      0     51      0      0      0      0      0
   Short                0    147      2    132      1     64      0      3      0      0      0
   eolKeepOut           0   1731      0    242      0    215      0     12      0      6      0

The run was stopped at the start of its third round: at that rate the
remaining rounds, fill, the final report and the GDS would not have ended in
time for the sign-off run, and the machine was needed for CI. The router keeps
no database between rounds, so the next run starts again from the global
route (``make detailed-route``).


Sign-off
--------

The whole sign-off run needs the final database and GDS, and was not started.
Of its checks, ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
passed on the RTL (commit 85189e6, 508 s at four jobs) and ``size`` passed on
the synthesized netlist (101,250 cells, 29 s).

Not run or not finished
-----------------------

- Detailed routing to the end, fill, the final report with the extracted
  parasitics read into each corner, GDS, and the whole sign-off run in modes
  ``func`` and ``shift``.
- The scan shift simulation and the clock report on the final database; both
  ran on earlier databases only (placement and the clock tree).
- Timing repair after routing (the ECO stage), and hold at the north port
  registers.
- ``make signoff`` from a clean checkout to its end: the clean clone stopped
  after the clock tree.
