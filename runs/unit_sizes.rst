Unit sizes
==========

``make unit-sizes`` synthesizes the RTL of commit cf75993 with the flow's
synthesis script and every unit kept as a module (``FLOW_VARIANT=units``), and
``scripts/unit_sizes.py`` writes the table below from Yosys's statistics. The
run gave 103,916 cells, against 101,250 in the flat synthesis of the first full
pass, which optimizes across the units. Each unit's count is its own cells
without its submodules; the multiplier is counted with the MAC engine and the
round unit apart from the scheduler. The SRAMs are one cell each in the unit
that holds them.

.. include:: unit_sizes.inc

The node cache, staging, the MAC buffer and save and restore control hold the
excess over the plan. Each keeps in flops the state that the plan gives it (the
node cache's valid, dirty and LRU state and its writeback buffer, staging's
address match and entry state, the MAC buffer's partial lines), and the read
multiplexers and match logic around those flops take most of the cells.
