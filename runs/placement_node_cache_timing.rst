Placement after the node cache timing fixes
===========================================

The placement with one round unit left WNS -182 ps and TNS -242.5 ns at SS
before the placement repair step (3,131 endpoints) and -15.7 ps after it
(778 endpoints). Grouped by unit on the resized database, 2,286 of the
endpoints before repair were in ``u_node_cache``, about 67 were the enables of
the clock gates over its 64 way-state registers, 596 in ``u_regs``, 130 in
``u_mac``, 56 in ``u_l2_port`` and 11 in ``u_staging``.

Every worst path started at the node cache's binary ``state`` register, went
through the state-dependent set address, the 64-to-1 way-state multiplexer and
the match or victim logic, and ended at ``descend_tag`` (-181 ps), ``evict_tag``
(-176 ps), the way-state registers (-156 ps), the node SRAM chip enables
(-140 ps) or the roots (-99 ps). The ``u_regs`` paths came from the node cache's
``tree_busy`` into the commit checks.

Fix
---

The node cache now loads the set address, the set's valid bits, the LRU way,
the root increment, the counter half select and ``tree_busy`` one state ahead
of their use. A root commit and a level-6 eviction of another context in the
same cycle shared one write bus to the roots, which would have written the
committed value into the other context's root; each root now selects its own
source. The twelve bench runs and the node cache unit bench pass.

Result
------

Same flow, synthesis to detailed placement, in a work folder of its own
(``make ... FLOW_WORK=build/flow_timing``), RTL of commit 767ec3f.

.. list-table::
   :header-rows: 1

   * - figure
     - before (27e1528)
     - after (767ec3f)
   * - synthesized cells
     - 99,435
     - 101,258
   * - placed standard cells
     - 106,573
     - 106,592
   * - WNS / TNS at SS before placement repair
     - -182.2 ps / -242.5 ns
     - -22.7 ps / -0.093 ns
   * - endpoints failing before repair
     - 3,131
     - 11
   * - WNS / TNS at SS after repair (``3_place.odb``)
     - -15.7 ps / -5.15 ns
     - -3.27 ps / -0.0037 ns
   * - endpoints failing after repair
     - 778
     - 2
   * - hold WNS at FF before the clock tree
     - -12.3 ps
     - -11.7 ps

The two endpoints left are ``u_mac.operand_q[63]`` and ``[60]``:

.. code-block:: text

   Startpoint: u_fb_port.return_tag_q[3]$_DFF_P_
   Endpoint: u_mac/operand_q[63]$_DFFE_PP_
   112.1 ^ u_fb_port.return_tag_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   612.5 v u_mac/place15287/Y (BUFx24_ASAP7_75t_L)   fanout 117
   892.6 v u_mac/operand_q[63]$_DFFE_PP_/D
   -3.27 slack (VIOLATED)

The return tag is compared, decoded to a restore-data beat and then selects the
operand of the multiplier across 117 loads. Registering the decode in the south
port would add a cycle to the restore path, which has its 4-cycle bound, so it
is left for the clock tree stage. The worst path before repair runs from the
counter half select through the 56-bit increment to the node SRAM write data.

Congestion over the MAC multiplier region, from ``make check-mac-congestion``
(global route of the placed database) and the SLVT count from ``make
check-slvt``:

.. code-block:: text

   layer   demand um    free um    usage
   M2          11871      39935    29.7%
   M3          18277      49742    36.7%
   M4          11317      37435    30.2%
   M5           2613      34802     7.5%
   M6           7466      24093    31.0%
   M7              0      25962     0.0%
   PASS: every layer at or under 90.0% in the MAC multiplier region
   cells 99790, SLVT 3, other flavours {}
   PASS: 0.0% of the cells are SLVT, at most 32%

Not run: clock tree, routing (so no overflow or DRC count), fast-corner setup,
sign-off timing.
