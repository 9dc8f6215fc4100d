Clock tree
==========

The trials ran on the placed database of commit cf75993 (106,601 instances,
-3.27 ps at SS after placement repair), each from ``3_place.odb`` with the same
post-tree timing set-up: SDC read again with ``::clock_tree_built``, parasitics
estimated from placement, Liberty of both corners loaded. Figures before
repair are the flow's ``report_worst_slack`` and ``report_tns``.

First tree
----------

The first tree used ``BUFx12`` with wires on M5's RC and hung each SRAM clock
pin directly on the net one level above its nearest leaf. The SRAM pins (25 fF
each, up to 97 um away) loaded that net so heavily that the leaf under it
took 325 ps:

.. code-block:: text

   15  184.5   65.9  440.5 ^ clkbuf_4_4__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
   16   10.0  325.7  766.3 ^ clkbuf_leaf_16_clk_regs/Y (BUFx12_ASAP7_75t_L)

Setup was -257 ps, hold -372 ps, and 2,771 endpoints missed setup. Each SRAM
now gets a ``BUFx12`` of its own beside its pin, fed two levels above the
nearest leaf. That took hold to -137.5 ps and the setup misses to 1,936; the
worst setup path stayed a clock gate enable (below).

Tree options
------------

.. list-table::
   :header-rows: 1

   * - option
     - WNS (ps)
     - TNS (ns)
     - setup misses
   * - defaults, sinks clustered by 20 (stock)
     - -257.0
     - -59.5
     - 1,936
   * - ``-balance_levels``
     - -257.0
     - -59.5
     - 1,936
   * - clusters of 12 within 30 um
     - -241.1
     - -39.9
     - 1,544
   * - same, ``-delay_buffer_derate`` 0 or 0.5
     - -241.1
     - -39.9
     - 1,544
   * - same, ``-no_insertion_delay``
     - -173.7
     - -120.3
     - 1,564

Clusters of 12 within 30 um were kept. Neither level balancing nor the delay
buffer derate changed the tree.

Clock-gate branches
-------------------

Per-register arrivals at SS (a histogram of all 20,955 registers of ``clk``)
showed the gated branches spread from 340 to 540 ps, with the 2,458 free
registers near 390 ps once the builder's four delay buffers at their root were
taken out and near 500 ps with them. The builder balances the 371 gate
branches against the free tree only by its own delay model. ``post_cts.tcl``
now measures each branch's mean and puts one ``BUFx12`` per 28 ps at the root
of every branch more than 20 ps early against the mean of all registers:

.. list-table::
   :header-rows: 1

   * - registers of ``clk`` by arrival at SS
     - 340-420 ps
     - 420-500 ps
     - 500-560 ps
     - TNS before repair (ns)
   * - as built
     - not counted
     - not counted
     - not counted
     - -39.9
   * - builder's root delay buffers removed
     - 2,083
     - 13,102
     - 5,770
     - -32.0
   * - as built, 57 buffers ahead of early branches
     - 0
     - 18,138
     - 2,817
     - -33.9

Removing the root buffers gave the lower TNS but moved the free registers, the
port registers among them, 100 ps before the gated ones, so the branch
balancing on the tree as built was kept.

The worst setup path after the tree remains a clock gate enable: the gates'
clock pins sit on the upper tree, about 200 ps before the registers that
launch their enables, so enable logic has some 650 ps. The worst was the
synchronized reset fanning out to the gate enables (-241 ps), which repair
closed by sizing and buffering.

Release tree
------------

The tree of the release run (flow of commit 6fdede8, RTL of cf75993, 13 min 12
s) balanced 46 branches with 50 buffers. A clean clone of 38862ad rebuilt
``4_cts.odb`` bit for bit (the same SHA-1, ba9c4cd1).

.. list-table::
   :header-rows: 1

   * -
     - WNS (ps, SS)
     - TNS (ns)
     - hold WNS (ps, FF)
   * - after the tree and balancing
     - -227.1
     - -22.5
     - -123.4
   * - after repair (85 buffers, 262 resized, 3,306 hold buffers)
     - -9.1
     - -0.038
     - -86.1

``scripts/clock_report.tcl`` on that database (placement parasitics):

.. code-block:: text

   clock   period registers     min    mean     max    skew
   clk        941     20955   408.4   441.1   509.0   100.6   (slow)
   clk        941     20955   237.4   258.6   312.0    74.7   (fast)
   hclk      2500       143   143.2   144.5   145.9     2.7   (slow)
   group  edge   clock  registers  min-mean  max-mean
   l2_*   north  clk          353     -17.9     +67.9
   fb_*   south  clk          353     -23.2     +20.3
   ahb_*  west   hclk          83      -1.2      +1.1
   SRAM clock pins against the mean: -36.4 (tags) to +33.5 ps (staging)
   clk flops behind a clock gate: 18,497 of 20,955 (88.3%)

The north port registers are the latest in the tree: the leaves along the
north edge of the save column hang on one upper buffer (13 leaves, 48 fF) with
slow edges, and arrive up to 68 ps after the mean. Their input hold against a
budget that counts from the mean is what repair could not close (-86 ps at
FF, ``u_l2_port.sw_pin_q``). Two attempts to move these registers to leaves of
their own after the tree, fed higher up, were tried on a copy of the database
and made the spread worse (to +80 ps and +204 ps), because the new feed's wire
and edge rate were not known before the move. A third gives each group of
late or early port registers on a leaf a ``BUFx12`` of its own, measures the
group's arrival with the buffer fed one, two and three levels above the leaf,
and keeps the best level. On the release tree database it took the port
registers beyond 30 ps of the mean from 161 to 22 at SS (the latest from +67.9
to +40.5 ps) and from 143 to 56 at FF, before repair; setup before repair went
from -9.1 to -21.9 ps and hold from -86.1 to -129.2 ps. It has not been run
through repair and routing, and is not in the flow yet.

The third move in the flow
--------------------------

The third move was then run inside the tree stage, after the clock-gate
branches were balanced and before repair, in a variant of its own from the
release placement (``3_place.odb``, RTL cf75993, flow 1fd4fb7 with the move
added to ``post_cts.tcl``). It gave the same port-register spread as on the
copy, and repair then did worse than without it:

.. list-table::
   :header-rows: 1

   * - tree stage
     - port registers beyond 30 ps (SS / FF)
     - latest (SS)
     - WNS (ps, SS)
     - TNS (ns, SS)
     - hold WNS (ps, FF)
     - hold buffers
     - time
   * - release flow
     - 161 / 143
     - +67.9 ps
     - -9.1
     - -0.038
     - -86.1
     - 3,306
     - 13 min 12 s
   * - with the move
     - 22 / 66
     - +40.6 ps
     - -8.65
     - -0.016
     - -129.2
     - 11,202
     - 26 min 20 s

The worst hold paths after repair are no longer at the ports: they run from
flops on clock-gate branches (clock at about 236 ps at FF) into the scan
inputs of the key registers on the free register tree, whose upper stages
have slowed to 64 ps each (clock at 366 ps). Each trial feed adds a
``BUFx12`` input and its wire to a net high in the tree; the kept feeds load
the free tree's upper buffers, which then clock everything below them later.
The move is therefore not in the flow. A tree for the port registers that is
built with them, rather than carved out of the finished tree, is the next
approach.
