First full pass
===============

The first pass took the RTL of commit cf75993 through every stage of the flow
in ``build/flow``: synthesis, floorplan and placement from a clean folder, then
the clock tree and routing with the flow of commit 918175d (321defc for the
final report and the GDS). Every stage ran at eight threads except detailed
routing, at twelve. Detailed routing was started twice from the same global
route: the first run was stopped in its third round; the second (flow
1fd4fb7, whose flow files equal 321defc's) ran to its end, and fill, the final
report, the GDS and the whole sign-off run followed on its database.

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
     - 2 h 48 min (2 h 40 min routing)
     - 48.9
     - no violation after nine rounds, no antenna violation
   * - fill, final report, GDS
     - 9 min 11 s
     - 5.3
     - WNS -306.2 ps, TNS -248.7 ns (SS); hold -93.3 ps (FF)
   * - whole sign-off run (``-j 10``)
     - 48 min
     -
     - SIGNOFF FAIL: 21 checks pass, six fail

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

The first run was stopped at the start of its third round so that CI could
run before the end of that session. The second run, from the same global
route, repeated the first two rounds exactly (38,893 and 5,410 violations)
and went on to the end:

.. list-table::
   :header-rows: 1

   * - round
     - violations after it
     - time
   * - 1
     - 38,893
     - 39 min 15 s
   * - 2
     - 5,410
     - 53 min 36 s
   * - 3
     - 3,794
     - 32 min 0 s
   * - 4
     - 113
     - 18 min 3 s
   * - 5 to 8
     - 7, 4, 2, 2
     - 11 min 29 s
   * - 9
     - 0
     - 5 min 18 s

Routing took 2 h 39 min 51 s of wall time (28 h of CPU) and the stage 2 h
48 min with pin access, at a peak of 48.9 GB (a 16 GB swap file beside the
47 GB of memory). The antenna check found no violation on nets or pins
(``drt_antennas.log``), so no repair round followed; the platform has no
antenna diode cell (GRT-0246). Fill placed 179,142 filler and decap cells.

Final report
------------

The final report extracted the routed parasitics (OpenRCX, the platform's
rules) and read them into each corner (``reports/.../6_corners.rpt``):

.. code-block:: text

   worst slack max -306.16
   tns max -248736.55
   worst slack min -93.34

The worst setup path at SS runs from ``u_node_cache.word_high`` into the write
data of a node SRAM. Its launching flop sits on a clock-gate branch whose
clock arrives at 498 ps, while the SRAM's clock, hung two levels above the
leaves, arrives at 341 ps; the data path itself takes 1,070 ps, with slow
single-drive gates on long wires (AO21x1 168 ps, OA21x2 130 ps):

.. code-block:: text

   498.5 ^ u_node_cache.word_high$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   579.5 ^ u_node_cache.word_high$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   813.5 v _106877_/Y (AO21x1_ASAP7_75t_L)
  1220.9 v place15507/Y (BUFx2_ASAP7_75t_L)
  1350.8 v _121108_/Y (OA21x2_ASAP7_75t_L)
  1568.9 ^ u_node_cache.g_bank[1].u_nodes.u_ram/wd_in[108] (fakeram_256x128)
  1340.8 ^ u_node_cache.g_bank[1].u_nodes.u_ram/clk (fakeram_256x128)
  1262.8   data required time (uncertainty 28, setup 50)
  -306.2   slack (VIOLATED)

The worst hold path at FF runs from a flop on one clock-gate branch into the
scan input of ``u_sync.access_wdata[0]``, whose clock pin is 80.7 ps of routed
wire from its leaf buffer:

.. code-block:: text

   225.1 ^ u_node_cache.fill_beat[1][23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   288.5 v u_sync.access_wdata[0]$_DFFE_PP_/SI (three hold buffers on the way)
   287.6 ^ clkbuf_2_3__f__074807_/Y (BUFx12_ASAP7_75t_L)
   368.3 ^ u_sync.access_wdata[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   381.8   data required time (uncertainty 8, hold 13.9, CRPR -8.4)
   -93.3   slack (VIOLATED)

At the tree stage the same design read -9.1 ps and -86.1 ps on placement
estimates. The flow has no timing or design repair after that stage (repair at
global route is off, see above), so the routed wires, the SRAM clock offset
and 25,516 repair and hold buffers placed on estimates are all that stand
between the tree and sign-off. Setup repair at global route, which brought the first
routed attempt to -6.5 ps on global-route parasitics, is the first thing the
next pass needs.

Cell usage at the final report (``report_cell_usage``): 308,528 instances in
55,305 um2, of which 179,142 fill (26,845 um2), 6,801 taps, 2,924 clock
buffers, 1,023 clock inverters, 375 clock gates, 25,516 repair and hold
buffers, 8,757 inverters, 21,098 flops and 62,563 other logic cells; the
design area without fill is 28,460 um2, 50% of the core.

ECO stage
---------

``flow/eco.tcl`` (``make eco``) is to repair setup and hold on the routed
database against its extracted parasitics and route only what changed. It
does not yet run to its end. Five attempts on this database stopped inside the
resizer's setup repair:

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped at
   * - ``global_route -start_incremental`` before repair
     - move 30, signal 11 in ``Resizer::stitchTrees`` from ``UnbufferMove``
   * - the same, buffer removal off
     - move 130 (WNS -306 to -124 ps by sizing alone), RSZ-0074: no global route to all pins of ``_060391_``
   * - no incremental routing during repair
     - the first move, signal 11 in ``GlobalRouter::addDirtyNet``
   * - a full global route first, then incremental routing during repair
     - move 110, RSZ-0074 on the same net
   * - the same, with placement estimates for the nets that repair changes
     - move 130 (WNS -123 ps), RSZ-0074 on the same net

All five read the extracted parasitics first and agreed with the final
report: -306.16 ps and -93.34 ps, 3,750 setup and 2,137 hold endpoints
negative.

The sixth arrangement (commit df68e4e) repairs setup by sizing, threshold
swaps and pin swaps only, with neither buffering nor cloning, and hold by
buffers. Its setup repair ran to its end: 2,330 cells resized (2,042 of them
to a faster threshold, 288 up in size) and 104 pin swaps took setup from
-306.2 ps to -10.0 ps, TNS from -249.0 ns to -0.365 ns and the violating
endpoints from 3,750 to 71, on the extracted parasitics with global-route
estimates for the changed nets; the worst left is a ``scan_en`` path, which
mode ``func`` holds by case analysis. Hold repair then found 5,352 endpoints
(with the 10 ps margin) and took the worst from -89.5 ps to +1.3 ps and the
total to zero, short of the margin (RSZ-0064), for 1.9% more area. Legalising
the 7,323 new, resized or moved cells left 14,542 nets to route again.
Detailed routing of them went about as slowly as a full route: 60% of its
first round after 27 min (24,261 violations, 46 GB), when the run was stopped
to land this record; the final report and
a sign-off run on its result have not run. These slacks are the resizer's
own, on extracted parasitics with global-route estimates for the changed
nets, before detailed routing.

Sign-off
--------

``signoff run signoff/nilgai_cse.toml --record -j 10`` ran whole on the final
database and GDS of the second detailed route, in modes ``func`` and ``shift``
at SS, TT and FF, in 48 min (2,880 s). Its figures are in ``runs/signoff.csv``.
The verdict was SIGNOFF FAIL: 21 checks passed, six failed, ``goals`` stayed
open on its two pending rows, and six had nothing to judge.

.. code-block:: text

   PASS  lock, design, bench, size, placement, coverage, grid, equiv, lvs,
         parasitics, corners, power, macros, mutants, ir, gatesim, exceptions,
         sdc, constrained, drc, routing
   FAIL  structure    ahb_htrans[0] unread, not listed under [[allow]]
   FAIL  crossings    85 crossings with no [[crossing]] entry
   FAIL  electrical   slew: 408 pins over 320 ps at SS, worst 699 ps at a clock-gate enable;
                      capacitance: 5 pins over, worst 52.5 fF against 46.1
   FAIL  slack        setup/func/SS -306.2 ps, 3,728 of 43,759 endpoints, 248.7 ns in all;
                      hold -80.4 (SS), -84.4 (TT), -93.3 ps (FF), 2,199 endpoints at FF
   FAIL  clocks       port_skew/func/SS 54.1 ps (at most 47.05), 64 of 706 port registers;
                      port_skew/func/TT 48.6 ps; clock-pin slew 243 ps at TT (at most 60), 105 pins
   FAIL  rtl          next states of u_keystream.older[0][3] and u_node_cache.state[0] differ
                      from the RTL; u_mac_buffer.u_save_bank.u_ram/ce_in undecided
   OPEN  goals        save line 76 and restore line 90 cycles against 48 (pending)

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -306.2 / +1.4 / +168.6 ps
   * - setup slack, shift, SS
     - +262.8 ps
   * - hold slack, SS / TT / FF (both modes)
     - -80.4 / -84.4 / -93.3 ps
   * - clock arrival (mean) and skew, clk at SS
     - 436.3 ps, 119.0 ps
   * - clock-pin slew, worst
     - 243.4 ps
   * - placed cells, cell area, utilization
     - 122,576; 17,776 um2 and 10,486 um2 of SRAMs; 50.2%
   * - wire, vias
     - 1,160,081 um (M2 167,119, M3 302,890, M4 298,630, M5 150,679, M6 217,592, M7 23,170); 1,300,027
   * - DRC
     - none in the rules judged; 68,898 markers in 15 rules that stock blocks break too, not judged; the deck ran
       on 128 of the die's 637 windows
   * - power (bench workload, TT)
     - 79.4 mW, of which 62.9 mW in the SRAMs (Liberty values) and 7.1 mW in the clock
   * - IR drop
     - 1.25% (8.7 mV)

Two of the failures were the configuration's, not the design's: the AHB
decoder reads only ``HTRANS[1]``, as the interface manual's NONSEQ/SEQ against
IDLE/BUSY rule allows, and the crossings between ``clk`` and ``hclk`` had never
been listed. Both are now in ``signoff/nilgai_cse.toml`` (an ``[[allow]]`` and
five ``[[crossing]]`` entries), and ``signoff run --only structure,crossings``
on the same database passed both (7 of 7 items each, 86 s). The others stand in
``signoff/pending`` with their figures and causes.

The ``rtl`` difference is not explained yet. ``equiv`` (synthesized netlist
against the layout) and ``gatesim`` (the bench on the layout's netlist, 24
items) pass, so the difference lies between the RTL and the synthesized
netlist, in two registers and one SRAM enable; ``u_node_cache.read_next[0]``
has no partner in the netlist, and ``u_keystream.older[3][0]`` is not in it.

Project checks on the final database
------------------------------------

``make project-checks`` ran after the sign-off run on the same databases
(510 s). All but one passed:

.. code-block:: text

   check-scan-shift      SCAN PASS 16 chains (15 x 1,397 on clk, 143 on hclk), build 132 s
   check-x               XCHECK PASS
   clock-report          PASS at SS and FF with the extracted parasitics:
                         clk insertion 398.5 / 436.3 / 517.5 ps (min / mean / max, SS), skew 119.0 ps
                         port registers against the mean: l2 54.1, fb 33.4, ahb 2.5 ps (SS)
                         SRAM clock pins 46.7 ps early to 39.2 ps late (SS); 88.3% of clk flops gated
   check-utilization     PASS 46.1% (floorplan database)
   check-slvt            PASS 0.6% SLVT (final database)
   check-floorplan       FAIL: the script stopped on the routed database
   check-mac-congestion  PASS 42.8% (M6) in the MAC multiplier region

``check_floorplan.tcl`` had never met a routed database: its routing-layer
check called a wire method that OpenROAD's Tcl interface does not have
(``getShapes``) and stopped. It now decodes each wire path by path; on the final
database it decoded 123,153 routed nets and passed in 31 s, and on its bad
case, which now also lays a wire on M8, it reports ``_000000_ is routed on M8``
among the other faults.

The layout picture is ``runs/routed.png`` (OpenROAD's routing view of the
final database, scaled to 1,200 pixels).

Not run or not finished
-----------------------

- The ECO stage (see above): no timing or design repair after the clock tree
  stage reached the routed database.
- ``make signoff`` from a clean checkout to its end: the clean clone of the
  previous session stopped after the clock tree, and this run continued from
  the release global route instead.
