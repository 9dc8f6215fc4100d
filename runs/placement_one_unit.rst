Placement with one round unit
=============================

With ``N_ROUND_UNITS`` set to 1 the design was synthesized again, the outline
was sized from this netlist (see the floorplan document) and the flow was run
through detailed placement. Timing is at SS with placement parasitics and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
     - run time
   * - synthesis
     - cells, area with SRAMs
     - 99,435, 24,200 um2 (21,096 flops, 373 clock gates)
     - 3 min 6 s
   * - floorplan
     - scan netlist utilization
     - 45.9% of 481.68 x 120.42 um (die)
     - 3 min 43 s
   * - global placement
     - instances (taps included)
     - 106,581
     - 8 min 55 s
   * - detailed placement, before setup repair
     - WNS, TNS
     - -182.2 ps, -242.5 ns (3,131 endpoints)
     - 3 min 27 s (resize)
   * - detailed placement, after setup repair
     - WNS, TNS
     - -15.7 ps, -5.15 ns
     - 11 min 20 s
   * - placed design
     - SLVT share, utilization
     - 1.0%, 46.2%
     -
   * - placed design
     - global-route usage over the MAC multiplier
     - 36.7% (M3), the highest layer
     -

The worst path before repair runs from ``u_node_cache.state[3]`` to
``u_node_cache.descend_tag[4]``, again in the node cache's victim search. The
two clock gates with a constant-low enable over ``u_restore`` slots 6 and 7 are
still there (the floorplan log warns of them), so the 74 flops behind them stay
unclocked in ``func`` and ``scripts/check_flow.tcl`` fails on them.

Clock tree trial
----------------

``make cts`` was run once on this placement with the stock tree settings, to
try ``flow/post_cts.tcl``. The tree was built in 27 s. Before the SDC was read
again, the stage report gave a WNS of -490 ps, with the clock reaching
``u_sync.request_q`` 758 ps after the source. Once ``flow/post_cts.tcl`` had set
``::clock_tree_built`` and read the SDC again, the port budgets counted from the
mean arrival and repair started from -229 ps (4,371 endpoints). The repair was
stopped unfinished after about eight minutes, so no clock-tree figure stands
here. The tree settings (buffer, wire RC and the SRAM clock pins) are still the
stock ones.
