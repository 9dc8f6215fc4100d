Fourth pass: global routing by resistance
=========================================

The third pass's open cause was the gap between the tree stage's estimates and
the global route's parasitics: setup -8.4 ps after the tree, -223.5 ps on the
global route before repair, and a late tail of clock pins that the estimates
did not show (``runs/third_pass.rst``). This pass finds where the gap comes
from and removes it in the global router.

The tree database
-----------------

The machine of this pass started with an empty build folder. ``make signoff``
on a clean clone of commit 8ea3ab7 (the third pass's flow and RTL) rebuilt the
tree database, which gave the third pass's figures again to the digit, so the
flow repeats from committed files:

.. code-block:: text

   [INFO RSZ-0032] Inserted 6846 hold buffers.
   worst slack max -8.36
   worst slack min 9.56
   tns max -49.86

That run was stopped in its global-route stage once the probe below had
shown the cause, and ``make signoff`` was started again on commit df754fe.
The probes read a copy of that tree database (``make grt-probe
VARIANT=probe``).

Probe: global route of the tree database
----------------------------------------

``make grt-probe`` (``scripts/grt_probe.tcl``, two threads) routes the tree
database globally with one set of options, reads the global route's
parasitics (``estimate_parasitics -global_routing``) with the slow corner
alone, and reports the worst slack and the rising-edge arrival at each of the
20,951 register and SRAM clock pins of ``clk``. It writes nothing back. The
first column reads the placement estimates that the tree stage used.
"Adjustments" names the routing resources: ``stage`` is the flow's global
route (``flow/global_route.tcl`` after ``flow/fastroute.tcl``: 0.50 on M2 to
0.15 on M7), ``even`` is ``fastroute.tcl``'s 0.25 on every layer alone; the
probe has no pin access step, which the stage has.

.. list-table::
   :header-rows: 1

   * - probe (``GRT_PROBE_NAME``)
     - parasitics, adjustments
     - setup WNS (ps) / TNS (ns)
     - hold WNS (ps)
     - clock pins after the mean by more than 40 / 60 / 80 ps
     - latest against the mean (ps)
   * - ``estimates``
     - placement estimates
     - -8.36 / -0.050
     - +13.03
     - 331 / 0 / 0
     - +53.7
   * - ``stage_plain``
     - global route, stage
     - -181.42 / -99.05
     - -57.64
     - 763 / 374 / 156
     - +105.3
   * - ``even_plain``
     - global route, even
     - -132.17 / -80.39
     - -85.51
     - 579 / 72 / 48
     - +118.9
   * - ``even_clock_m6``: clock nets on M6 and M7 only
     - global route, even
     - -114.75 / -13.23
     - -18.76
     - 220 / 0 / 0
     - +49.1
   * - ``even_clock_wide``: every clock net at twice the width
     - global route, even
     - -117.46 / -16.29
     - -6.12
     - 393 / 0 / 0
     - +52.9
   * - ``even_resistance``: ``global_route -resistance_aware``
     - global route, even
     - +2.14 / 0
     - -25.72
     - 67 / 0 / 0
     - +52.2

(Hold is read at SS here, since the probe loads one corner; the stage below
loads both.)

What the probe shows:

- The tree is balanced as the estimates have it. On the global route its late
  tail follows the clock wires' resistance: with the clock nets kept on M6
  and M7 (11.9 and 12.5 ohm/um by the platform's layer values, against 20.3
  and 19.3 on M4 and M5) or at twice the width, the tail shrinks to the
  estimates' own (+49 to +53 ps, nothing beyond +60), but setup stays near
  -115 ps, so the signal wires carry the rest of the gap.
- Routing by resistance as well as congestion closes both: setup +2.14 ps
  with no failing endpoint and the tail at the estimates', with the clock
  nets on the flow's layers. It moved little wire (the final congestion
  report of ``even_resistance`` against ``even_plain``: M7 4.76% used against
  1.84%, M5 10.94% against 11.66%, M2 43.69% against 44.79%), so it changes
  the layers of a small share of the wire; which nets it lifts was not
  listed.

On a variant with no tree database the probe stops (``Error: grt_probe.tcl,
19 no .../nonexistent/4_cts.odb``, make's status 2); its stop on a database
without clock nets was not run.

The flow now sets ``ENABLE_RESISTANCE_AWARE = 1`` (the stage's first global
route), and ``flow/grt_repair.tcl`` and ``flow/eco.tcl`` pass
``-resistance_aware`` to their own global routes (commit df754fe).

The global-route stage
----------------------

The stage of ``make signoff`` (variant ``base``, flow bec1ae5; its first
try, variant ``r1`` on six threads with the same tree database, gave the
same figures before repair and then stopped on the congestion report that the
router had not written, which bec1ae5 fixes):

.. list-table::
   :header-rows: 1

   * - global-route stage, both corners loaded
     - third pass (``p4``, flow 5347b52)
     - fourth pass (flow bec1ae5)
   * - first global route
     - no overflow
     - no overflow (13 min, resistance-aware, 0.0 total overflow)
   * - before repair: setup WNS (ps) / TNS (ns), hold WNS (ps)
     - -223.5 / -211.5, -123.65
     - -13.10 / -0.19, -36.67
   * - setup repair (worst fifth of the failing endpoints)
     - 2,761 endpoints failing, 1,092 s
     - 28 endpoints failing, 74 s
   * - hold repair
     - 2,661 buffers, 1,979 s
     - 881 buffers, 794 s
   * - global route after repair
     - 1 edge over on M4
     - none
   * - after repair: setup WNS (ps) / TNS (ns), hold WNS (ps)
     - -113.28 / -30.9, -27.73
     - -82.50 / -2.60, -1.17
   * - slew misses after repair
     - 116
     - 80
   * - stage time
     - 1 h 54 min
     - 53 min 37 s

Setup before repair is within 14 ps of the tree stage's, but the route after
repair loses 69 ps of it. Read on the stage's database
(``estimate_parasitics -global_routing``, SS alone), the 107 failing
endpoints are 51 clock-gate enables (worst -82.5 ps) and 56 register and SRAM
inputs (worst -64.7 ps at ``u_node_cache.rs_ctr_value[55]``), all of the
latter in the node cache but one in the MAC (``u_mac/s_words[0][46]``,
-10.5 ps).
The worst path launches at ``u_node_cache.state[5]`` on the ungated register
tree (409.9 ps, behind the tree builder's two delay buffers ``delaybuf_0`` and
``delaybuf_1``, which ``-delay_buffer_derate 0`` did not remove) and is
captured at a clock gate 332.3 ps after the edge; one NAND2x1 on it drives a
routed net of 27.0 fF at 356.3 ps of slew:

.. code-block:: text

   clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)      408.5 ^
   u_node_cache.state[5]$_SDFFE_PP0P_/QN (SDFHx1)       482.4 v
   ...
   _135153_/Y (NAND2x1_ASAP7_75t_L)    27.0 fF  356.3   791.8 ^
   wire30210/A (BUFx6f_ASAP7_75t_L)             384.8   847.9 ^
   ...
   clock_gate_split_1000/ENA (ICGx2_ASAP7_75t_L)       1269.1 v
   clock_gate_split_1000/CLK                            1273.3 ^ (332.3 after the edge)
   slack (VIOLATED)                                     -82.5

The stage's design repair ran on the first route (14 slew misses, 23
buffers); after the final route the stage reads 80 slew misses, and nothing
repairs slew on the final global route.

Repair on the final global route
--------------------------------

``flow/grt_repair.tcl`` now runs design repair and setup repair (the worst
fifth again) once more after the full route, inside ``global_route
-start_incremental`` and ``-end_incremental``, so that the nets they change
are routed as they go, and counts the incremental route's overflow from its
own congestion table. The round was run on the stage database of ``make
signoff`` above (``5_1_grt.odb``, three threads, in a variant of its own),
first as a separate script and then as the committed lines of
``grt_repair.tcl``, with the same result both times:

.. code-block:: text

   worst slack max -82.50
   worst slack min -1.17
   tns max -2595.92
   slew misses 80, capacitance misses 0
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 29 buffers in 22 nets.
   [INFO RSZ-0094] Found 89 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 17 out of 89 (20.00%) violating endpoints...
   [INFO RSZ-0051] Resized 21 instances: 5 up, 0 up match, 0 down, 16 VT
   Total          6857929          7011            0.10%             0 /  0 /  0
   incremental route after the final repair: 0 edges over capacity (total overflow 0 in the router's table)
   worst slack max 5.70
   worst slack min -1.17
   tns max 0.00
   slew misses 0, capacitance misses 0

The whole global-route stage of commit 9e743ca then ran from the same tree
database (variant ``p6``, four threads, beside the sign-off run below; 1 h 10
min 40 s). It repeated the stage's figures up to the full route after repair
(-82.50 ps, 80 slew misses) and ended the new round with:

.. code-block:: text

   [INFO RSZ-0038] Inserted 29 buffers in 22 nets.
   [INFO RSZ-0094] Found 72 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 14 out of 72 (20.00%) violating endpoints...
   [INFO RSZ-0051] Resized 26 instances: 5 up, 0 up match, 0 down, 21 VT
   incremental route after the final repair: 0 edges over capacity (total overflow 0 in the router's table)
   worst slack max 0.90
   worst slack min -1.17
   tns max 0.00
   slew misses 0, capacitance misses 0

(72 endpoints there against 89 when the round ran on the database read back
from disk; both end with no failing setup endpoint.) So the global-route
stage of the next ``make signoff`` ends with setup met on its parasitics, no
slew or capacitance miss, and hold at -1.17 ps (its hold repair's leftover at
a 10 ps margin). Detailed routing and sign-off have not run with this round;
the ``make signoff`` below routes the database from before it.

``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` ran once from a clean clone with an empty build folder
(``build`` a link to an empty folder), started at 03:29:37 UTC on commit
df754fe. At 04:33:46, during the first global route of its global-route stage
and before any file that differs between the two commits had been read, the
clone was fast-forwarded to bec1ae5, whose ``flow/grt_repair.tcl`` no longer
stops on the congestion report that the router does not write (the stages
already run read no file that bec1ae5 changes). Every later step read the
files of bec1ae5. The round on the final global route (commit 9e743ca) came
after this run and is not in it.

.. list-table::
   :header-rows: 1

   * - stage (ORFS log, elapsed)
     - time
     - peak memory
   * - synthesis (``1_2_yosys``)
     - 4 min 46 s
     - 0.9 GB
   * - floorplan and placement (``2_*``, ``3_*``)
     - 18 min 32 s
     - 2.1 GB
   * - clock tree (``4_1_cts``)
     - 32 min 6 s
     - 2.5 GB
   * - global route (``5_1_grt``)
     - 53 min 36 s
     - 4.5 GB
   * - detailed route (``5_2_route``, twelve threads)
     - 1 h 17 min 12 s
     - 47.0 GB (48.2 GB by ``time``), 0.6 GB of swap
   * - fill cells, fill
     - 34 s
     - 1.1 GB

The tree stage gave the third pass's figures again (-8.36 ps, +9.56 ps,
6,846 hold buffers), and the global-route stage the figures in the table
above.

Detailed routing converged in eight rounds to no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33313.
   [INFO DRT-0267] cpu time = 03:46:46, elapsed time = 00:21:35, memory = 42149.67 (MB), peak = 44494.85 (MB)
   [INFO DRT-0199]   Number of violations = 4114.
   [INFO DRT-0267] cpu time = 04:53:43, elapsed time = 00:28:00, memory = 43030.96 (MB), peak = 47026.02 (MB)
   [INFO DRT-0199]   Number of violations = 2185.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 12:12:33, elapsed time = 01:10:30, memory = 41751.79 (MB), peak = 47026.02 (MB)

Its memory, read every 30 s from the process (``VmRSS``), rose in the first
round with the round's progress over the die and not with its violations:
1.9 GB after pin access, 12.0 GB as the first round started, 34.9 GB at 20%
(0 violations so far), 38.9 GB at 60%, 44.4 GB at 80%, 45.1 GB at its end;
the second round held 44.4 to 48.0 GB, and the later rounds 46 to 47 GB. A
24 GB swap file had been added to the machine for this run; 0.6 GB of it was
used. The third pass's ECO route, which the flow runs without
``-output_maze``, grew the same way on four threads (``runs/third_pass.rst``),
so neither that option nor the thread count accounts for it; its cause inside
the router is not found.

The ECO stage of the run (``make eco``, variant ``eco``) read the routed,
filled database with the platform's extraction in both corners:

.. code-block:: text

   worst slack max -94.00
   worst slack min -5.33
   tns max -2677.33
   eco: routed database, extracted parasitics, 97 setup and 9 hold paths with negative slack
   eco: 33 threshold swaps written to .../eco/eco_swaps_1.txt
   eco_apply: 33 cells swapped
   worst slack max 0.88
   worst slack min -5.33
   tns max 0.00
   eco: routed database, extracted parasitics, 0 setup and 9 hold paths with negative slack
   eco: 0 threshold swaps written to .../eco/eco_swaps_2.txt

Routed and extracted, the database read 11.5 ps worse than its global route
(-94.0 against -82.5 ps); 33 swaps to SLVT twins then met setup on the
extraction. The flow's final report in that variant (``6_corners.rpt``, the
extracted SPEF read into each corner) agrees: setup +0.88 ps at SS, TNS 0,
hold -5.33 ps at FF. Its list of hold endpoints at FF has 35 below zero (32
in ``u_fb_port``, 2 in ``u_mac_buffer``, 1 in ``u_node_cache``; the ECO's own
count of 9 paths is taken with ``find_timing_paths`` and both corners loaded).
The worst setup path at SS runs from the node cache's level register on the
ungated tree into a node SRAM's address:

.. code-block:: text

   clkbuf_leaf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)         403.1 ^
   u_node_cache.level[1]$_SDFFCE_PN0P_/QN (SDFHx1)        473.6 ^
   _117513_/Y (AO21x2_ASAP7_75t_L)                        831.6 v
   place21805/Y (BUFx6f_ASAP7_75t_L)               112.0  943.7 v
   _117551_/Y (OR3x1_ASAP7_75t_L)                   89.6 1089.6 v
   place21030/Y (BUFx3_ASAP7_75t_L)                      1198.5 v
   u_node_cache.g_bank[0].u_nodes.u_ram/addr_in[3]       1207.6 v
   sram_clkbuf_2/Y -> u_ram/clk                          1286.5 ^ (345.5 after the edge)
   library setup time                                     -50.0
   slack (MET)                                              0.9

The worst hold path at FF is a south-edge port register captured late on the
ungated tree, whose leaf buffer takes 50 ps there:

.. code-block:: text

   clock_gate_split_45/GCLK (ICGx2_ASAP7_75t_L)           206.1 ^
   u_mac_buffer.restore_mline[24][7]$_DFFE_PP_/QN         238.0 v
   hold37131/Y, hold32210/Y, hold37132/Y (BUFx2)          269.8 v
   u_fb_port.mb_rd_data[82]$_DFF_P_/SI                    269.8 v
   clkbuf_4_8__f_clk_regs/Y (BUFx12_ASAP7_75t_L)          210.0 ^
   clkbuf_leaf_195_clk_regs/Y (BUFx12_ASAP7_75t_L)  50.0  259.9 ^
   u_fb_port.mb_rd_data[82]$_DFF_P_/CLK                   261.5 ^
   clock uncertainty 8.0, library hold time 5.7           275.2
   slack (VIOLATED)                                        -5.3

The routed layout (``runs/fourth_pass_routed.png``, the final report's
routing view scaled to 1,200 pixels):

.. image:: fourth_pass_routed.png

The whole sign-off run of ``make signoff`` (the files that
``signoff/nilgai_cse.toml`` names: the ECO variant's database and GDS, the
synthesis netlist of ``base``; eight jobs, 69 min) ended:

.. code-block:: text

   FAIL  slack        34 of 37 items passed, 1081 s
           fail pending/setup/*: nothing fails under the pending row nilgai_cse:slack:setup/*: remove the row
           fail hold/func/FF: -0.005326 ns (at least 0), u_mac_buffer.restore_mline[24][7]$_DFFE_PP_/QN to u_fb_port.mb_rd_data[82]$_DFF_P_/SI; 10 of 46660 endpoints miss, by 0.021 ns in all
           fail hold/shift/FF: -0.005326 ns (at least 0), ...; 9 of 46263 endpoints miss, by 0.02094 ns in all
   OPEN  clocks       15 of 16 items passed, 3276 s
           fail port_skew/func/SS/clk: 0.049777 ns (at most 0.04705), u_fb_port.mb_rd_data[114]$_DFF_P_/CLK at 0.4303, mean 0.3805; 3 of 706 port registers over
   OPEN  electrical   7 of 13 items passed, 1070 s
           fail slew/func/SS: 110 pins over; worst _130508_/B 0.4183 ns (at most 0.32), clock_gate_split_799/SE 0.4181 ns (at most 0.32)
           fail slew/func/TT: 71 pins over; ...
           fail slew/func/FF: 68 pins over; ...
   FAIL  record       16 of 20 items passed, 0 s
           fail excepted_endpoints: 2170, recorded as 2178 (within 0.02)
           fail hold_slack_ns: -0.005326, recorded as -0.02498 (within 0.0188)
           fail power_mw: 89.74, recorded as 86.01 (within 1.72)
           fail setup_slack_ns: 0.000878, recorded as -0.071768 (within 0.0188)
   SIGNOFF FAIL nilgai_cse (not signed off): 24 passed; failed: slack, record; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` reads N/A because the clone's parent folder holds no locked copy to
compare; the project's ``signoff/nilgai_cse.limits.toml`` is the locked file
unchanged.) Read from its timing folders (``sta.tsv`` of each mode and corner),
the worst slacks are:

.. list-table::
   :header-rows: 1

   * - sign-off, worst slack (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +0.88
     - +160.1
     - +225.7
   * - setup, shift
     - +477.1
     - +602.5
     - +673.2
   * - hold, func
     - +14.8
     - +3.7
     - -5.33
   * - hold, shift
     - +3.7
     - +2.9
     - -5.33

Setup is met at every corner in both modes, for the first time on this
design. The two FAIL items are bookkeeping and one class: the setup row in
``signoff/pending`` (the second pass's) has nothing left under it and is now
removed, and ``record`` compares against the figures recorded from the second
pass, since ``make signoff`` ran the sign-off without ``--record`` (the
Makefile now passes it). Hold at FF misses by 5.33 ps at 10 endpoints: 8 are
``u_fb_port`` registers on the ungated tree (``mb_rd_data``, ``skid_addr``,
``skid_data``) and 2 MAC-buffer scan hops. Port skew misses by 2.7 ps at 3 of
706 port registers, the same ``u_fb_port`` registers. Of the 110 slew pins at
SS, 73 are clock gates' scan-enable pins on one net (``net30365``: 94 loads,
one BUFx24, 40.0 x 27.5 um), and the rest node-cache and MAC nets; the
global-route stage of this run repaired slew on its first route only.

The run's figures: 103,770 synthesized cells, die 58,004 um2, cell area
18,131 um2, wire 1,284,400 um, power 89.74 mW (typical-only SRAM views, an
estimate), setup +0.878 ps, hold -5.326 ps, 94,312 timed endpoints; the
bench's save line 76 cycles and restore line 90 (goals met).

The project's scripts on the signed database (the last part of ``make
signoff``) passed the scan shift through all 16 chains, the clock report at
both corners, the four-state check, utilization (46.5%), SLVT share (1.3%)
the floorplan check and the MAC-region congestion of the tree database's
global route (43.2% on M6, the highest). ``make signoff`` ended after 5 h 4
min 13 s (``/usr/bin/time``) with status 2, from the sign-off run's failure;
every project script passed. The routed tree, from the clock report on
the extracted SPEF (arrival at the register clock pins, ps):

.. list-table::
   :header-rows: 1

   * - clock report, routed and extracted
     - SS: min / mean / max, skew
     - FF: min / mean / max, skew
   * - ``clk``, 20,942 registers
     - 359.6 / 380.5 / 430.5, 70.9 (7.5% of the period)
     - 209.4 / 223.5 / 267.8, 58.4
   * - ``hclk``, 143 registers
     - 98.3 / 105.9 / 113.5, 15.2
     - 56.4 / 60.4 / 64.5, 8.1
   * - port registers against the mean: ``l2_*`` north / ``fb_*`` south / ``ahb_*`` west
     - -16.0 to +11.3 / -15.2 to +49.8 / -7.7 to +7.5
     - -10.7 to +12.5 / -9.9 to +44.0 / -4.0 to +4.1
   * - SRAM clock pins against the mean of ``clk``
     - 22.8 early to 6.5 late
     - 14.1 early to 4.7 late

The first full pass's routed tree spread from 398.5 to 517.5 ps at SS (119
ps). The latest registers now are the south port registers on the ungated
tree (+49.8 ps), which set both the port-skew miss and most hold misses.

After the pass: a clock round in the ECO stage
----------------------------------------------

The hold misses and the port-skew miss share one cause: the leaves of the
ungated tree at the south port area arrive late. The worst hold path's capture
leaf, ``clkbuf_leaf_195_clk_regs``, sits at (205.2, 7.3) um, 57 um from its
branch driver ``clkbuf_4_8__f_clk_regs`` at (234.2, 35.1); at FF the wire
between them takes 23.2 ps and arrives with 73.5 ps of slew, and the leaf then
takes 26.8 ps (its neighbours take 16 to 22). The launching registers hang on
a gated branch that arrives at 206.5 ps; the capture pin at 261.5 ps.

``flow/eco_clock.tcl`` (``make eco-clock``, now part of ``make eco`` after the
threshold rounds) swaps clock cells to their SLVT twins, which keep footprint
and pins, so no wire changes: first the cells that drive registers more than
40 ps after the mean latency (midway between early and late, at each corner, as
the port budgets count it), then, in up to three rounds, the cell that drives
the capture register of each endpoint with less than 1 ps of hold slack, or the
next cell up the tree where that one is SLVT already. Each swap is tried alone
and kept only if the worst setup slack stays at or above zero and the hold
shortfall does not grow (for a hold swap, it must shrink).

Run on a copy of this pass's signed database (variant ``clk4``, ``make
eco-clock ECO_VARIANT=clk4`` on four threads, 9 min), it kept 17 swaps (11 for
late leaves, 6 for hold: leaves 171, 174 and 195, one clock gate, and the
branch drivers ``clkbuf_4_8__f`` and ``clkbuf_3_4_0``) and undid one. The
result, timed by a session set up as sign-off's (the same Liberty files,
sign-off's SPEF of each corner, the committed SDC, one corner a session; the
wires are unchanged, so the SPEF still holds):

.. list-table::
   :header-rows: 1

   * - fourth pass, signed database, timed alike
     - before (sign-off's database)
     - clock round (variant ``clk4``)
   * - setup, func, SS
     - +0.88 ps
     - +0.88 ps
   * - hold, func, FF / TT / SS
     - -5.33 / +3.65 / +14.77 ps
     - +1.43 / +9.04 / +14.77 ps
   * - hold, shift, FF / TT / SS
     - not run in this session (sign-off: -5.33 / +2.9 / +3.7 ps)
     - +0.89 / +2.69 / +3.50 ps
   * - hold endpoints below zero, func FF
     - 10
     - 0
   * - latest register after the mean latency, SS / TT / FF
     - +50.02 / +45.87 / +44.23 ps (``u_fb_port.skid_data[88]``)
     - +42.18 / +38.53 / +40.01 ps
   * - registers more than 47.05 ps from the mean, SS
     - 23
     - 0
   * - ``u_fb_port.mb_rd_data[82]`` after the mean, SS / FF
     - +27.33 / +22.12 ps
     - +6.31 / +14.66 ps
   * - earliest register before the mean, SS
     - -20.87 ps
     - -20.68 ps

The latency rows are over all 20,942 registers of ``clk`` (midway between
early and late, as the port budgets count it), a superset of the 706 port
registers that sign-off judges; sign-off's own figure before was +49.8 ps at
SS, at ``u_fb_port.mb_rd_data[114]``. This is a timing session of this project, not the sign-off run; the
next ``make signoff`` runs the round on its own database.
