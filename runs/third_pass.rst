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
