RTL check: register names and the node cache's read_next
=========================================================

The whole sign-off run on the routed database of the first full pass
(``build/flow`` variant ``base``) failed its ``rtl`` check:

.. code-block:: text

   registers  fail   2 of 21208 registers' next states differ from the RTL: u_keystream.older[0][3], u_node_cache.state[0]
   macros     error  1 of 1279 macro inputs are undecided, with differences elsewhere: u_mac_buffer.u_save_bank.u_ram/ce_in
   note: 1 registers of the RTL have no partner: u_node_cache.read_next[0]

Ports, outputs (388 of 388), clocks and resets passed.

Names of the keystream's age matrix
-----------------------------------

``older`` in ``cse_keystream`` is an array of four 4-bit words, and its
diagonal is constant. Every word is written in the same clock cycle by one
loop, so the ``memory`` step of ``synth`` merged the four words into one
register (``opt_mem_widen``). Word 0 is never read, because ``pick[0]`` does
not change ``pick_slot``. The nine flops left were numbered as bits 3 to 11
of ``older[0]``. The netlist flop ``older[0][3]`` is the RTL's
``older[1][0]``, and the check paired it by name with the RTL's
``older[0][3]``, a different register. The other eight names have no namesake
in the RTL and were paired by structure, and proved.

.. list-table:: Netlist names of the age matrix
   :header-rows: 1

   * - base netlist
     - RTL element
   * - ``older[0][3]``, ``[0][4]``, ``[0][5]``
     - ``older[1][0]``, ``[1][2]``, ``[1][3]``
   * - ``older[0][6]``, ``[0][7]``, ``[0][8]``
     - ``older[2][0]``, ``[2][1]``, ``[2][3]``
   * - ``older[0][9]``, ``[0][10]``, ``[0][11]``
     - ``older[3][0]``, ``[3][1]``, ``[3][2]``

The synthesis script now maps every register array to one register per
element (``proc``, ``memory_collect``, ``memory_map``) before ``synth`` runs,
so the words are never merged and ``rename -wire`` gives each flop its
element's name. The flop count is unchanged (21,075), and only these nine
names differ from the base netlist.

The node cache's read_next
--------------------------

``read_next`` in ``cse_node_cache`` holds the state that follows a set read.
It has no reset, and it is loaded with one of ``SEARCH_EVAL`` (3),
``CHOOSE_EVAL`` (11), ``DESCEND_EVAL`` (15), ``FLUSH_EVAL`` (31) and
``CLEAN_EVAL`` (33). All five are odd, so bit 0 is 1 once the register has been
written, and its power-up value is undefined. ``opt_dff`` replaced the flop by
a constant 1, which a synthesis of ``cse_node_cache`` alone logs as ``Setting
constant 1-bit at position 0``.

``SET_READ`` is entered only from ``SEARCH``, ``FILL_ISSUE``,
``DESCEND_PROBE``, ``FLUSH_STEP`` and ``CLEAN_STEP``, and each of them loads
``read_next``. ``SET_LAST``, which copies ``read_next`` into ``state``, follows
only ``SET_READ``. From reset the netlist and the RTL therefore agree in every
cycle, and no testbench stimulus can show a difference at ``state[0]``. The
removal is a correct optimization and was kept. With the names of ``older``
fixed, the check paired every register and raised no difference at
``state[0]``, although the new netlist has no ``read_next[0]`` flop either.
The ``state[0]`` failure and the undecided SRAM enable appear to have
followed from the wrong pairing rather than from differences of their own.

Results
-------

The check was run as ``signoff run --only rtl -j 4`` with a scratch copy of the
configuration whose ``[files]`` name the new netlist and its ``1_synth.odb``.

.. code-block:: text

   registers  pass   20954 of 21070 registers' next states proved equal to the RTL
   macros     pass   1279 of 1279 macro inputs proved equal to the RTL
   random     pass   0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 116 of 64709 compare points rest on 20000 random cycles (u_mac.u_mul.full_q[36], ...)

.. list-table:: rtl check before and after
   :header-rows: 1

   * - item
     - base, routed database
     - new synthesis, ``1_synth.odb``
   * - ports
     - pass
     - pass
   * - outputs
     - 388 of 388
     - 388 of 388
   * - registers
     - fail, 2 of 21,208 differ
     - pass, 20,954 of 21,070 proved
   * - registers without a partner
     - 1 (``u_node_cache.read_next[0]``)
     - none
   * - clocks, resets
     - 21,068 of 21,068
     - 20,986 of 20,986
   * - macros
     - error, 1 of 1,279 undecided
     - pass, 1,279 of 1,279
   * - random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles
   * - check time
     - 2,859 s (whole run)
     - 1,339 s
   * - synthesized cells (``synth_stat.txt``)
     - 101,258
     - 103,688
   * - flops in ``1_2_yosys.v``
     - 21,075
     - 21,075

The check still ends in FAIL on this run, only because the two pending rows
for ``rtl:registers`` and ``rtl:macros`` match nothing that fails. Those rows
describe the routed database, which keeps the old names until the flow is run
again from the new synthesis, so they stay until then.

The new synthesis has 2,430 more cells (2.4%) and 209 um2 more area (24,558
against 24,349). A synthesis of ``cse_keystream`` alone, mapped to generic
gates, gave fewer cells with the early mapping than without it (9,245 against
9,482), so the growth comes from other arrays or from ABC's different start,
and it was not traced further.

Not run
-------

The new synthesis was not placed or routed, so the check ran on
``1_synth.odb`` of the synthesized netlist (variant ``rtlcheck``), without the
scan chains of the layout. It was synthesized from the checkout at 4aa2a0d
with this script change, and its synthesis settings equal the committed ones.
The routed database, the ``equiv`` and ``gatesim`` checks, and the rest of the
sign-off run were not repeated with the new script. The cell count is compared
with the base netlist of the first full pass, not with a synthesis of the old script from the same checkout.
