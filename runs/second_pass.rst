Second pass
===========

The second pass (variant ``p2`` in ``build/flow``) runs the RTL of commit
cf75993 through the flow of commit 4608d7a: synthesis with the register arrays
mapped per element, the 16 um SRAM pin channels, placement at 45% density with
the fitted wire RC, the clock gates split to the leaves, the scan chains in
leaf order, design and timing repair after the tree, and setup and hold repair
at global route. Every stage ran on four to six threads beside other work.

Placement
---------

At 45% density the cells reach both ends of the strip (``runs/placed.png`` of
the first pass against ``runs/second_pass_placed.png``). Setup after placement
repair read -1.65 ps on the fitted wire RC. Where the logic on each SRAM's pins
lies, by the median x of the cells that drive its inputs and load its outputs
(``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - SRAM (pins at x, um)
     - first pass, drivers / loads
     - second pass, drivers / loads
   * - node bank 0 (47.8)
     - 98.5 / 102.3
     - 100.1 / 105.2
   * - node bank 3 (113.2)
     - 103.8 / 117.0
     - 111.0 / 105.9
   * - staging high (430.4)
     - 435.8 / 329.2
     - 432.0 / 356.2
   * - MAC save bank (446.4)
     - 380.2 / 323.8
     - 444.8 / 398.2

The staging unit's own cells stay around x = 207 um (180.6 in the first pass),
some 200 um from its SRAMs, and the logic of node banks 0 and 1 stays in the
second channel's area, about 50 um from their pins. Spreading moved the MAC
buffer's and staging's loads towards their SRAMs but not the units' logic; the
node-cache and staging zones are not yet laid out from the data flow.

Global route
------------

No overflow after 13 extra rounds, 32.2% of the resources used (29.6% in the
first pass):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              783214        401147           51.22%             0 /  0 /  0
   M3             1361331        582265           42.77%             0 /  0 /  0
   M4             1129207        568659           50.36%             0 /  0 /  0
   M5             1487742        237155           15.94%             0 /  0 /  0
   M6              946470        392361           41.46%             0 /  0 /  0
   M7             1150560         27912            2.43%             0 /  0 /  0
   Total          6858524       2209499           32.22%             0 /  0 /  0

On the global route's parasitics setup read -222.8 ps (TNS -257.0 ns) and hold
-76.4 ps before repair, against -156.2 ps and +6.8 ps on the placement
estimates after the tree stage.

Repair at global route
----------------------

``grt_repair.tcl`` first repaired setup on every failing endpoint, at about 70
endpoints a minute with each move rerouting its nets; that run was stopped, and
the stage now repairs the worst 20% (952 of 4,762). That pass took 976 s and
left -106.3 ps (TNS -105.3 ns, 3,233 endpoints); the worst paths are clock-gate
enables behind the synchronized reset, which no sizing closes:

.. code-block:: text

       final |      15 |    1402 |       49 |     13 |    48 |    +0.0% | -106.281 |    -3598.8 |  -105329.8 |   3233 | clock_gate_split_2094/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair then found 1,360 endpoints and inserted 2,136 buffers in 1,650 s.
The incremental route of the changed nets could not remove the overflow that
they left, and the stage stopped after an hour without a database:

.. code-block:: text

   [INFO RSZ-0032] Inserted 2136 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage now ends the incremental route with ``-allow_congestion`` and routes
the repaired design globally again in full, with the congestion rounds of the
first route.

The stage with that change (flow of commit 9602d5c) ran to its end in 66 min
on eight threads: setup repair on the worst fifth (896 s), hold repair with
2,136 buffers (1,521 s), and the full global route of the repaired design with
no overflow:

.. code-block:: text

   Total          6858522       2207406           32.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1516186 um
   worst slack max -110.58
   worst slack min -21.40
   tns max -125613.62
   slew misses 77, capacitance misses 0

.. list-table::
   :header-rows: 1

   * - on global-route parasitics
     - before repair
     - after repair and the second route
   * - setup WNS at SS (ps)
     - -222.8
     - -110.6
   * - setup TNS (ns)
     - -257.0
     - -125.6
   * - hold WNS (ps)
     - -76.4
     - -21.4
   * - slew misses
     - not counted
     - 77

Global wire grew from 1,395,664 um in the first pass to 1,516,186 um, with the
cells spread to 45% and 9,352 hold buffers (7,216 at the tree, 2,136 at global
route). Detailed routing started from
this database on twelve threads.

Detailed route
--------------

Detailed routing ran on twelve threads from that global route (flow of commit
9602d5c) and reached no violation after seven rounds, with no antenna
violation. Routing took 53 min 5 s (2 h 40 min in the first pass) and the stage
58 min 47 s, with pin access 3 min 43 s:

.. list-table::
   :header-rows: 1

   * - round
     - violations after it, first pass
     - time, first pass
     - violations after it, second pass
     - time, second pass
   * - 1
     - 38,893
     - 39 min 15 s
     - 34,436
     - 17 min 11 s
   * - 2
     - 5,410
     - 53 min 36 s
     - 4,416
     - 20 min 22 s
   * - 3
     - 3,794
     - 32 min 0 s
     - 2,760
     - 9 min 59 s
   * - 4
     - 113
     - 18 min 3 s
     - 54
     - 4 min 28 s
   * - 5 and later
     - 7, 4, 2, 2, 0
     - 16 min 47 s
     - 3, 3, 0
     - 58 s

The first round still leaves most of its violations on M2 beside the rails:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0      0   1745      0    238      0    221      0      7      0      7      0      1
   Metal Spacing      113      0    812      0   1656      0    419      0     36      0     41      0      3
   Short                0      1   2508    116    631     52    541     25    194     17    238     12     11
   eolKeepOut           0      0  11260      0    885      0    835      0     78      0     48      0      3

Spreading the cells cut each round's time by half or more, but not the memory:
the stage peaked at 46.4 GB (48,685,912 kB) on twelve threads, against 48.9 GB
in the first pass, at the edge of the machine's 47 GB; no swap was used. The
memory follows the thread count and the design, so ``make signoff`` needs
fewer routing threads to stay in memory with room to spare; that is not yet
measured.

Final report
------------

Fill, the final report with the extracted parasitics read into each corner,
and GDS followed (12 min). On the routed database:

.. list-table::
   :header-rows: 1

   * - extracted, each corner
     - first full pass
     - second pass
   * - setup WNS at SS (ps)
     - -306.16
     - -116.43
   * - setup TNS at SS (ns)
     - -248.7
     - -96.1
   * - hold WNS at FF (ps)
     - -93.34
     - -25.01

The worst setup path runs from ``u_node_cache.word_high`` through sixteen gates
of the counter increment into the write data of node bank 3, and loses 98 ps
to the clocks: the launching register sits behind a split gate whose routed
output took 78.5 ps, while the SRAM's clock, balanced to the mean on placement
estimates, arrives at 354.6 ps:

.. code-block:: text

   78.5  427.5 ^ clock_gate_split_1954/GCLK (ICGx2_ASAP7_75t_L)
   25.0  452.5 ^ clock_balance_415/Y (BUFx12_ASAP7_75t_L)
   ...
   34.1 1353.9 v _120569_/Y (OAI21x1_ASAP7_75t_L)
    3.4 1357.3 v u_node_cache.g_bank[3].u_nodes.u_ram/wd_in[54] (fakeram_256x128)
   32.8 1293.4 ^ clock_balance_566/Y (BUFx12_ASAP7_75t_L)
    2.2 1295.6 ^ u_node_cache.g_bank[3].u_nodes.u_ram/clk (fakeram_256x128)
        -116.4   slack (VIOLATED)

The worst hold path at FF is a scan input between two flops of
``u_node_cache.fill_beat`` on different gates, whose routed clocks differ by
89 ps (a gate's output at 13.9 ps on one, 46.2 ps on the other, and a loaded
upper buffer at 63.4 ps):

.. code-block:: text

   13.9  202.7 ^ clock_gate_split_1826/GCLK (ICGx2_ASAP7_75t_L)
  ...
   63.4  227.5 ^ clkbuf_5_14__f_clk/Y (BUFx12_ASAP7_75t_L)
   46.2  304.9 ^ clock_gate_split_756/GCLK (ICGx2_ASAP7_75t_L)
        -25.0   slack (VIOLATED)

So after routing the split gates' own outputs spread the arrivals again: the
gates drive their registers with no buffer, and ``ICGx2`` delays range from
about 14 to 79 ps on routed wires. The balancing that pads early leaves reads
placement estimates only.

Whole sign-off run
------------------

``signoff run`` on the second pass's files (synthesis ``p2/1_2_yosys.v``,
``p2/6_final.odb`` and ``.gds``) with the configuration and pending rows of
``signoff/`` at commit 6de6a47, modes ``func`` and ``shift``, six to eight
jobs beside the ECO (about 63 min):

.. code-block:: text

   SIGNOFF FAIL nilgai_cse (not signed off): 24 passed; failed: rtl, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - first full pass
     - second pass
   * - slack, setup at SS
     - -306.2 ps, 3,728 endpoints
     - -116.4 ps, 3,102 endpoints, 96.05 ns
   * - slack, hold at FF
     - -93.3 ps, 2,199 endpoints
     - -25.0 ps, 47 endpoints
   * - clocks, port skew at SS
     - 54.1 ps, 64 of 706 over
     - 58.1 ps, 7 of 706 over (``u_fb_port.fb_rd_ready``)
   * - clocks, clock-pin slew at TT
     - 243.4 ps, 105 pins over
     - passes
   * - electrical, slew at SS
     - 408 pins over
     - 92 pins over (worst 535.5 ps at ``place24235/A``)
   * - electrical, capacitance
     - 5 pins over
     - passes
   * - rtl
     - 2 registers differ, 1 SRAM enable undecided
     - every item proved (100 of 64,715 compare points on random cycles)
   * - lvs, drc, routing, ir, power, gatesim, equiv, mutants, crossings
     - pass
     - pass (power 86.0 mW)

``rtl``, ``clocks`` and ``electrical`` fail partly on pending rows that no
longer match anything (``rtl:registers``, ``rtl:macros``, ``clocks:slew/*``,
``electrical:capacitance/*``), and ``record`` because ``design.json`` records
the first pass's figures. Those rows and records stay as they are while the
sign-off configuration names the first pass's files; they change when it names
a routed database of the current flow.
