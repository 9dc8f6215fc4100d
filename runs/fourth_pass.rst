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
  1.84%, M5 10.94% against 11.66%, M2 43.69% against 44.79%), so it is the
  few long or critical nets that it lifts.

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

So the global-route stage of the next ``make signoff`` ends with setup met on
its parasitics, no slew or capacitance miss, and hold at -1.17 ps (its hold
repair's leftover at a 10 ps margin). That stage and everything after it have
not run yet with this round; the ``make signoff`` below routes the database
from before it.
