Third pass
==========

The third pass (variant ``p3`` in ``build/flow``) takes the causes of the
second pass's worst setup paths after its threshold ECO, read from sign-off's
extracted parasitics at SS (``runs/eco_threshold.rst``), one class at a time.
The 300 failing endpoints there fell into three classes:

.. list-table::
   :header-rows: 1

   * - class (start point to end points)
     - endpoints
     - worst (ps)
     - cause
   * - ``u_sync.rst_q`` to split gates' enables and ``u_mac``
     - 60
     - -71.8
     - fourteen units' reset registers merged into one flop, five buffers of
       fan-out, launched on the ungated tree 172 ps after the gate's clock pin
   * - ``u_node_cache.word_high`` to node SRAM write data, ``rs_ctr_value``,
       ``wb_parent``
     - 129
     - -67.9
     - the half select ahead of the 56-bit increment; launched through a gate
       78 ps slower than the capturing one
   * - ``u_node_cache.state`` to ``set_state`` (69) and split gates' enables
       (42)
     - 111
     - -34.4
     - launched on the ungated tree 114 ps after the capture

(``find_timing_paths`` on sign-off's database and SS parasitics, one path an
endpoint, all 300 failing endpoints; the three start points cover them all.)

The ungated tree
----------------

The tree builder takes the clock gates as macro sinks and builds the ungated
registers a tree of their own (``clk_regs``, 2,435 sinks in the second pass),
which it then pads with two delay buffers (``delaybuf_0``, ``delaybuf_1``,
about 73 ps) to the gates' clock pins. In the routed second pass, the two
worst launches came from that tree at 464 and 477 ps, while the capturing
gates' clock pins sat at 304 to 350 ps:

.. code-block:: text

   clk (in)                              35.06 ^
   delaybuf_0_/Y (BUFx12_ASAP7_75t_L)    77.70 ^
   delaybuf_1_/Y (BUFx12_ASAP7_75t_L)   108.44 ^
   clkbuf_regs_0_/Y                      136.48 ^
   ...
   clkbuf_4_0__f_clk_regs/Y              355.99 ^   8 loads, 59.4 fF
   clkbuf_leaf_0_clk_regs/Y              476.19 ^   120.2 ps of wire and cell
   u_sync.rst_q$_DFF_P_/CLK              476.88 ^
   ...
   clock_gate_split_2094/CLK            1245.61 ^   (304.6 ps after the edge)

Fix: ``-delay_buffer_derate 0`` in ``CTS_ARGS`` (no padding of the register
tree by the tree builder; the flow's own padding of early leaves to the mean
follows, ``post_cts.tcl``).

Slow-corner arrivals after the tree stage (placement parasitics, one corner
loaded, ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - group (ps)
     - second pass
     - third pass
   * - registers below a gate: min / mean / max
     - 366.1 / 411.6 / 455.9
     - 410.2 / 431.9 / 485.8
   * - registers on the ungated tree: min / mean / max
     - 416.0 / 434.6 / 459.7
     - 416.3 / 436.4 / 516.9
   * - gates' clock pins: min / mean / max
     - 332.9 / 369.8 / 408.8
     - 369.7 / 395.6 / 442.0

The padding of the leaves
-------------------------

The first run of the new tree (variant ``p3``) ended the tree stage at -52.7
ps, and its global route read -311.0 ps of setup and -141.2 ps of hold before
repair. Its latest registers (``u_node_cache.level[1]``, ``state[2]``,
``descend_way[0]``) sat on the ungated tree behind two ``clock_balance``
buffers:

.. code-block:: text

   clkbuf_4_1__f_clk_regs/Y      350.31 ^
   clock_balance_249/Y           373.82 ^
   clock_balance_250/Y           411.50 ^   9 loads, 47.7 fF
   clkbuf_leaf_0_clk_regs/Y      484.37 ^   12 registers
   u_node_cache.level[1]/CLK     485.18 ^

The level-4 net clocked two registers directly besides its leaf buffers. The
balancing step (``cse_balance_leaves``) saw an early register net and put its
chain between the driver and every load, so the leaf buffers below moved 60 ps
later as well. It now pads only the registers and SRAMs of such a net (variant
``p4``, same placement):

.. list-table::
   :header-rows: 1

   * - tree stage, after its repair (SS, both corners loaded)
     - second pass
     - ``p3``
     - ``p4``
   * - setup WNS (ps)
     - -156.21
     - -52.69
     - -8.36
   * - setup TNS (ns)
     - -189.5
     - -12.6
     - -0.050
   * - hold WNS (ps)
     - +6.83
     - +9.56
     - +9.56
   * - hold buffers
     - 7,216
     - 6,917
     - 6,846
   * - ungated registers, latest arrival (ps, SS, one corner)
     - 459.7
     - 516.9
     - 464.7

Global route
------------

Before repair, on the global route's parasitics (both corners loaded):

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - second pass
     - ``p3``
     - ``p4``
   * - setup WNS (ps, SS)
     - -222.76
     - -310.98
     - -223.50
   * - hold WNS (ps, FF)
     - -76.42
     - -141.15
     - -123.65

Setup repair there (inside ``global_route -start_incremental``, the second
pass's arrangement) stopped both ``p3`` and ``p4``, after 1,760 and 636
iterations:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (11, 121) usage=65535 limit=3400
   Error: global_route.tcl, 121 GRT-0229

``grt_repair.tcl`` now repairs outside the incremental mode, as the stock flow
does, and routes the repaired design again in full. On ``p4`` that
arrangement ran its setup repair to the end (1,092 s, the worst fifth of 2,761
failing endpoints; 37 buffers, 433 cells resized of which 290 to another
threshold, 9 cloned) and its hold repair (1,979 s, 2,661 buffers for 1,649
endpoints; the worst, -106.4 ps at ``u_node_cache.descend_way[0]``, a capture
on the late tail below). The full global route after it ended its 30 rounds
with one edge over capacity and stopped the stage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1129207        590705           52.31%             1 /  0 /  1
   Total          6857928       2258526           32.93%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

The stage now lets detailed routing take up to ``GRT_REPAIR_MAX_OVERFLOW`` (20)
edges over capacity, counted from the congestion report, and stops above that
(the same count, run alone on that report, reads 1 and stops with a limit of
0). The
stage of ``p4`` was started again with it (flow 5347b52) and ran through, with
the same repair (2,661 hold buffers) and the same one edge over on M4, which
detailed routing takes:

.. code-block:: text

   global route after repair: 1 edges over capacity
   worst slack max -113.28
   worst slack min -27.73
   tns max -30933.35
   slew misses 116, capacitance misses 0

.. list-table::
   :header-rows: 1

   * - global route after repair (both corners loaded)
     - second pass
     - ``p4``
   * - setup WNS (ps) / TNS (ns)
     - -110.58 / -125.6
     - -113.28 / -30.9
   * - hold WNS (ps)
     - -21.40
     - -27.73
   * - hold buffers at this stage
     - 2,136
     - 2,661
   * - stage time
     - 66 min
     - 1 h 54 min beside other runs (setup repair 1,369 s, hold 2,677 s)

The total fell to a quarter, the worst not at all: the worst paths still
launch or capture on the tree's late tail.

The tree on global-route parasitics
-----------------------------------

The tree stage balances the leaves on placement estimates. The global route of
``p4``'s tree database, its parasitics written as SPEF and read one corner at a
time (``estimate_parasitics -global_routing -spef_file``), shows a late tail
that the estimates did not:

.. list-table::
   :header-rows: 1

   * - clock arrival (ps): min / mean / max
     - estimates, SS
     - global route, SS
     - estimates, FF
     - global route, FF
   * - registers below a gate
     - 410.2 / 431.9 / 485.8
     - 427.9 / 452.5 / 558.1
     - 238.1 / 252.8 / 299.4
     - 250.2 / 267.7 / 360.2
   * - registers on the ungated tree
     - 416.3 / 434.3 / 464.7
     - 424.7 / 453.5 / 540.2
     - 240.4 / 255.1 / 280.3
     - 247.7 / 270.1 / 347.0
   * - gates' clock pins
     - 369.7 / 395.6 / 442.0
     - 387.7 / 418.1 / 525.0
     - 217.6 / 234.4 / 276.5
     - 230.0 / 250.1 / 342.7

At SS, 898 of 24,488 clock pins lie more than 40 ps after the mean, on 161
leaf nets, and 237 more than 80 ps. The latest sit behind long upper wires of
the tree, for example:

.. code-block:: text

   clkbuf_5_15__f_clk/Y (BUFx12_ASAP7_75t_L)      349.47 ^
   wire30247/Y (BUFx16f_ASAP7_75t_SL)             378.11 ^   5 loads, 37.6 fF
   clkbuf_leaf_30_clk/Y (BUFx12_ASAP7_75t_L)      501.30 ^   123.2 ps of wire and cell
   clock_gate_split_1669/GCLK (ICGx2_ASAP7_75t_L) 557.59 ^
   u_node_cache.wb_words[0][102]/CLK              558.07 ^

These late launches and captures are what the global route's -223.5 ps setup
and -123.7 ps hold come from. The net ``net30246`` from ``wire30247`` to its
five leaf buffers spans 54.6 x 60.2 um with 206 um of guides, and the leaf
net of ``clkbuf_leaf_30_clk`` spans 50.2 x 12.6 um with 155 um of guides,
although its cluster was formed within 30 um.

Against the estimates, the arrival at the input of each of the 4,572 clock
buffers and gates moves by +21.3 ps on average on the global route, and by up
to +98.1 ps (``clkbuf_leaf_0_clk_regs`` and ``clkbuf_leaf_15_clk_regs``, 376.6
to 474.7 ps at SS). Their parent net ``clknet_4_1__leaf_clk_regs`` has ten
pins within 136.4 x 15.4 um and 445 um of guides on M4 to M7 (the guides'
boxes summed, via boxes included), so the route runs far longer than the
Steiner tree that the estimate reads; the next largest moves (+70 to +84 ps)
are gates behind nets of the same kind.

Buffers along the tree's long wires
-----------------------------------

Variant ``p5`` (same placement) built the tree with buffers along its wires
(``-distance_between_buffers 40 -branching_point_buffers_distance 20``). It
shortened the late tail on the global route but did not remove its worst, and
cost insertion delay, hold buffers and setup at the tree stage; it is not
kept.

.. list-table::
   :header-rows: 1

   * - 
     - ``p4``
     - ``p5``
   * - tree stage: setup WNS (ps) / TNS (ns)
     - -8.36 / -0.050
     - -15.58 / -1.39
   * - tree stage: hold WNS (ps), hold buffers
     - +9.56, 6,846
     - +4.50, 8,457
   * - mean register arrival at SS, estimates (ps)
     - 431.9
     - 569.4
   * - global route, same script: setup / hold WNS (ps)
     - -181.42 / -76.61
     - -175.65 / -70.62
   * - clock pins above the mean at SS on the global route: +40 / +60 / +80 ps
     - 898 / 567 / 237
     - 727 / 231 / 109
   * - latest clock pin against the mean (ps)
     - +105
     - +99

The merged reset registers
--------------------------

Each unit registers the synchronized reset (``rst_q <= rst``), and Yosys's
``opt_merge`` made one flop of all fourteen. ``flow/synth.tcl`` now keeps each
(``SYNTH_KEEP_REGISTERS = rst_q``; its log reads ``keep: 14 registers
rst_q``). Design review R25.

The counter increment
---------------------

``word_high`` chose the counter half ahead of the 56-bit adder. Both halves are
now incremented and the result is chosen after the adders (design review R26).
The old and new expressions were proved equal by a Yosys SAT miter (``miter
-equiv``, ``sat -verify -prove-asserts``: "SAT proof finished - no model found:
SUCCESS!", 4,665 variables); the same miter with the halves swapped in the new
expression gives "model found: FAIL!". ``make function`` passed on the new RTL
(lock, design, 16 bench items, coverage, mutants; 5 min on eight jobs).

The ECO's repair round and routing memory
-----------------------------------------

The repair mode of ``flow/eco.tcl`` (``make eco-repair``: slew and capacitance,
setup by sizing and threshold, hold by buffers, the changed cells legalized
with the rest locked, the changed nets routed again) ran on the second pass's
database after its threshold ECO (variant ``ecot``, four threads). The resizer
part worked: 19 buffers for 23 slew nets, 17 cells upsized, 621 hold buffers
for 603 endpoints (hold margin 10 ps at both corners), and on the estimates
setup from -71.8 to -47.7 ps and hold to +10.0 ps; 658 cells new, resized or
moved and 1,335 nets to route again. Its detailed route did not fit: the first
round over the whole die grew without bound although it found nothing to
mend.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:39, memory = 21679.11 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:08:15, memory = 41986.89 (MB).

It was stopped there, with 1 GB of the machine's 47 GB left. A second try
with jemalloc in place of the C library's allocator (``LD_PRELOAD``) read
20,728 MB at 10%, so the growth is not the allocator's, and that try was
stopped too. The full detailed route of the second pass had reached 40.7 GB
after its first round on twelve threads (``runs/second_pass.rst``), so the
router's memory on this design follows the first round's progress over the
die, not the thread count. ``make eco`` therefore runs the threshold rounds
only, and the repair round stays a target of its own.

Hold by threshold swaps
-----------------------

Since the repair round's routing does not fit, hold was tried by swaps alone:
an own script swapped cells on each failing hold path to their next slower
twin (SLVT to LVT to RVT, same footprint), only where the setup slack through
the cell stayed at least 30 ps at every corner, and wrote the swaps for
``eco_apply.tcl``. On the second pass after its threshold ECO (53 hold
endpoints at the three corners, worst -24.98 ps at FF) it found two cells in
three rounds and changed nothing:

.. code-block:: text

   eco_hold: 53 hold endpoints with negative slack, worst -24.98 ps
   eco_hold: round 1, 1 cells swapped, 53 hold endpoints left, worst -24.98 ps, setup -71.77 ps
   eco_hold: round 2, 1 cells swapped, 53 hold endpoints left, worst -24.98 ps, setup -71.77 ps
   eco_hold: round 3, 0 cells swapped, 53 hold endpoints left, worst -24.98 ps, setup -71.77 ps

The failing hold paths are scan hops (a register's output straight into the
next register's scan input), whose only cell is the launching register, and
those registers carry setup-critical paths as well. Slowing them costs setup,
so hold there needs delay cells on the hop, which needs routing. The script
was not kept. Its first two versions stopped the session with signal 11 in
``PathExpanded::expand``: reading a path end after any other timing query (a
pin's slack) or swap.

Detailed route of ``p4`` (partial)
----------------------------------

The detailed route of ``p4`` (twelve threads) started at 00:59:56 after the
global route with one edge over. Its first round took 22 min 39 s and left
32,668 violations (34,436 in the second pass), most of them end-of-line
keep-out and recheck markers on M2; the process read 42.4 GB at the end of the
first round (peak 44.5 GB) and 47.1 GB during the second, with the machine's
47 GB then fully used and no swap touched. It was still in its second round
when this record was written; its end, the final report and the extracted
timing of the third pass are not in this record.

.. code-block:: text

       Completing 100% with 20850 violations.
       elapsed time = 00:22:31, memory = 42441.73 (MB).
   [INFO DRT-0199]   Number of violations = 32668.
   [INFO DRT-0267] cpu time = 03:57:13, elapsed time = 00:22:39, memory = 40981.08 (MB), peak = 44469.70 (MB)
       elapsed time = 00:09:24, memory = 47128.71 (MB).
