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
