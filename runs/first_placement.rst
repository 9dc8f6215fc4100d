First synthesis and placement
=============================

The first full-size synthesis of the integrated RTL, with two AES round units,
was taken through floorplan and placement to size the outline, count cells for
the choice of ``N_ROUND_UNITS`` and try the constraints with the early sign-off
run. Timing is at SS with placement parasitics and ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
     - run time
   * - synthesis
     - cells, area with SRAMs
     - 108,574, 25,400 um2 (21,919 flops, 375 clock gates)
     - 3 min 38 s
   * - floorplan
     - scan netlist utilization
     - 45.9% of 492.48 x 123.12 um (die)
     - 3 min 6 s
   * - global placement
     - instances (taps included)
     - 115,758
     - 8 min 26 s
   * - detailed placement, before setup repair
     - WNS, TNS
     - -175.3 ps, -230.6 ns (2,151 endpoints)
     - 3 min 14 s (resize)
   * - detailed placement, after setup repair
     - WNS, TNS
     - -4.7 ps, -0.24 ns
     - 12 min 29 s
   * - placed design
     - SLVT share, utilization
     - 0.8%, 46.2%
     -
   * - placed design
     - global-route usage over the MAC multiplier
     - 35.7% (M3), the highest layer
     -

Flops by unit, from the placed database: node cache 4,678, keystream 2,737,
MAC buffer 2,732, staging 2,022, MAC engine 1,882, AES scheduler with its round
units 1,751, restore 1,717, save 1,405, registers 1,259, L2 port 890, FB port
593, crossings 177, AHB slave 52, reset synchronizers 4, and 20 under generated
names. The modules that synthesis keeps have 8,480 and 8,877 cells (round
units), 7,039 (MAC engine, its multiplier included) and 5,668 (multiplier).

Findings
--------

The worst path before repair ran through 25 gates of the node-cache victim
search (``u_node_cache.evict_tag[21]`` to ``u_node_cache.evict_tag[17]``,
1,060 ps against 885 ps). Setup repair at both corners closed all but 4.7 ps.

The early sign-off run passed ``sdc`` and ``exceptions`` and failed
``constrained``: 39 scan inputs in both modes are fed by flops that no clock
reaches. They are 74 flops of ``u_restore.slot_ctx_q`` and
``u_restore.slot_addr_q`` for slots 6 and 7, which the six-slot arrays receive
because the 3-bit slot index is not bounded at the write. Synthesis proves their
write enable constant 0 after clock gating, so each bank's clock gate has its
enable tied low and OpenSTA passes no edge through it. ``scripts/check_flow.tcl``
reports the same 74 unconstrained endpoints. The fix belongs in the RTL.

Before it, an SDC that gave the scan ports budgets in ``func`` and the
functional ports budgets in ``shift`` failed ``sdc``, since the limits give no
budget there. Ports that a mode does not use now hold still in it: their paths
are bounded by ``set_max_delay`` and have no hold check.
