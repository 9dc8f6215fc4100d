nilgai_cse integration notes
============================

nilgai_cse is the context save engine of one memory partition. It sits in a
strip between the L2 slice (north) and the frame-buffer partition (south) and
is delivered as one hardened block with nine SRAM macros. These notes give
what the chip needs to place, connect, time and test it.

**Release 1.0, signed off.** The views come from the routed database of the
sixth pass's restart from the ECO stage's new step (run record "Sixth pass",
flow 13f36ba, RTL c085b5b), which gives SIGNOFF PASS: setup and hold are met
at every corner in both modes, the port registers lie within their budget and
no pin misses its slew or capacitance limit. ``make signoff`` of release 1.0
from a clean checkout built a final netlist and DEF byte for byte equal to
that database's and gave the same sign-off figures; ``make handoff`` on that run's own database passed too (15 min 38 s, beside its sign-off run), with timing summaries equal to these. The pin positions, the outline, the power pins and the scan structure
are fixed and will not change.
``make handoff`` takes the database from ``HANDOFF_VARIANT`` (``eco``, the
signed variant, by default), or from ``HANDOFF_ODB`` and ``HANDOFF_GDS``
directly. Timing figures below come from ``make handoff`` on that database
(12 min 37 s, every read-back passed) unless another run is named.

Outline, pin edges and layers
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (the LEF macro's size)
     - 481.68 x 120.42 um, origin at the south-west corner
   * - core
     - 479.52 x 118.26 um, 1.08 um inside the die on every side
   * - north edge
     - 354 pins on M5: ``l2_rq_*``, ``l2_rr_*``, ``clk``, ``l2_sw_*``
   * - south edge
     - 352 pins on M5: ``fb_rq_*``, ``fb_rd_*``, ``fb_wr_*``
   * - west edge
     - 123 pins on M4: ``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``,
       ``hresetn``, ``hclk``, ``ahb_*``
   * - east edge
     - no pins
   * - supply pins
     - ``VDD`` and ``VSS`` on M9

North and south pins are 0.024 um wide and reach 0.144 um into the die,
drawn along M5. West pins are 0.024 um wide and reach 0.144 um into the die,
drawn along M4. Every pin sits on a routing track with at least one free track
to its neighbours. Bit i of ``l2_rr_data`` stands directly over bit i of
``fb_rd_data``, and bit i of ``l2_sw_data`` over bit i of ``fb_wr_data``, so
the neighbours' buses can keep the same order across the strip.

Pin orders
----------

The tables give every signal pin in order along its edge, with its offset from
the die's south-west corner to the pin's centre (x on the north and south
edges, y on the west edge). They are generated from the routed database by
``scripts/handoff/pin_order.tcl`` (``make pin-order``), and ``make handoff``
fails when they differ from the database that it hands over.

.. include:: pin_order_north.rst

.. include:: pin_order_south.rst

.. include:: pin_order_west.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - mode ``func``
     - mode ``shift``
     - registers
   * - ``clk``, core
     - north edge, M5, x = 240.828 um
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 20,942 flops and the nine SRAMs
   * - ``hclk``, fabric (AHB-Lite)
     - west edge, M4
     - 2.5 ns (400 MHz)
     - 10 ns
     - 143 flops

``clk`` and ``hclk`` are asynchronous in every mode, and the chip need not
balance or phase them against each other. Every transfer between them passes a
toggle handshake with two-flop synchronizers and data held stable, and the
block's constraints bound each crossing path to 941 ps with no hold relation.
Scan shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` held at 1.

Either clock may be stopped while the ports of its own domain are idle. A
register access then waits until both clocks run, because it crosses to the
core clock and back.

Both clock trees are built inside the block from its clock ports. The
insertion delay from the port to the register clock pins, taken midway
between early and late arrival, is:

.. list-table:: Clock insertion in mode ``func`` (ps)
   :header-rows: 1

   * - clock
     - corner
     - minimum
     - mean
     - maximum
     - spread
   * - ``clk``
     - SS
     - 359.0
     - 379.9
     - 424.2
     - 65.3
   * - ``clk``
     - FF
     - 209.0
     - 223.2
     - 265.6
     - 56.6
   * - ``hclk``
     - SS
     - 98.2
     - 106.0
     - 113.5
     - 15.3
   * - ``hclk``
     - FF
     - 56.4
     - 60.4
     - 64.5
     - 8.2

The SRAM clock pins see ``clk`` between 357.4 and 386.9 ps at SS and between
209.2 and 228.3 ps at FF. The Liberty model carries the insertion as the
clock-tree path of each clock pin (rising edge, ``clk`` 306.6 to 383.3 ps at
SS and 187.0 to 250.3 ps at FF, ``hclk`` 72.3 to 92.7 ps and 44.5 to 55.3 ps),
so timing at the chip level with the model includes the block's own tree. The
chip's clock must reach the neighbours' port registers about one mean insertion
after it reaches ``clk`` (see the port budgets below).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``rst_n``, active low
     - ``clk``
     - 10 ns
     - key slots, context table, roots, every cached node, every staging entry,
       both MAC buffer banks, the restore slots, status and interrupt state
   * - ``hresetn``, active low
     - ``hclk``
     - 10 ns
     - the AHB slave, its handshake state and the interrupt register

Both resets are asynchronous to both clocks. Each passes a two-flop
synchronizer in its own domain and a register in every unit, so the logic
enters and leaves reset three clock cycles after the pin. The 10 ns minimum
(four ``hclk`` cycles, eleven ``clk`` cycles) covers those three cycles and
the synchronizer of the other domain. Every flop resets synchronously, so the
clocks must run while a reset is asserted.

A core reset aborts restores in flight, which are never answered, and drops
partial save lines. Reads outstanding at the frame-buffer partition are
recognized on return by the generation bit (bit 5 of ``fb_rq_tag``) and
dropped, which holds only when core resets are further apart than the
partition's longest read latency. An AHB transfer that waits for the core
during a core reset ends with ERROR. While the core is in reset, every
``*_ready`` output is low, so no port of the core domain accepts a transfer. A
fabric reset leaves keys, contexts and traffic untouched, and holds
``ahb_hreadyout`` high and ``ahb_irq`` low. The reset pins are bounded to 941 ps from the pin in
the constraints and have no hold relation to either clock.

Port timing budgets
-------------------

Each functional port gets a fixed share of the period outside the block, on
its own clock, in mode ``func``:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - external delay, inputs and outputs (max / min)
   * - north, L2 slice
     - ``l2_*``
     - ``clk``
     - 376 ps (40% of 941) / 0
   * - south, frame-buffer partition
     - ``fb_*``
     - ``clk``
     - 423 ps (45% of 941) / 0
   * - west, AHB-Lite and interrupt
     - ``ahb_*``
     - ``hclk``
     - 1,250 ps (50% of 2,500) / 0
   * - west, scan chains 0 to 14, mode ``shift`` only
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 4 ns (40% of 10 ns) / 0
   * - west, scan chain 15, mode ``shift`` only
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 4 ns (40% of 10 ns) / 0

The delays count from the clock edge as it arrives at the block's registers,
not at its clock port. The SDC gives each budget with
``-reference_pin`` at the register whose clock arrival lies nearest the mean
of its clock (``at_mean_arrival`` of the sign-off command's SDC library), so
an input on the north edge may arrive up to 376 ps after the mean register
arrival of ``clk`` (379.9 ps after the port edge at SS), and an output leaves
the neighbour 376 ps for its wire and setup before the next edge at that
arrival. The chip meets the budgets when the
neighbours' registers are clocked with the block's mean arrival. The
reference register is chosen in each timing session at its own corner, so
the written SDC of each mode and corner names its own reference, and a slack
against it can differ by a few ps from sign-off's, which chooses once over
its corners.

Ports that a mode does not use hold still in it. In mode ``shift`` the
functional ports, and in mode ``func`` the scan ports, are bounded to 941 ps
of wire and have no hold relation. ``scan_en`` is a case constant in each
mode, 0 in ``func`` and 1 in ``shift``, and must be settled before the first
clock edge of a mode.

Every output is driven from a register, and every functional input is
captured in a register with nothing but a buffer in between. The
specification's exceptions are ``fb_wr_ready`` and ``fb_rq_ready``, which
also drive the load enable of their own pin register. In the routed netlist
``l2_rr_ready`` and ``fb_wr_ready`` also reach a clock-gate enable, and those
are their edges' worst input setup paths. The worst port paths against these
budgets are:

.. list-table:: Worst port slack in mode ``func`` (ps), make handoff on the sixth pass
   :header-rows: 1

   * - edge
     - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - north
     - SS
     - +43.5
     - +30.8
     - +197.6
     - +88.6
   * - north
     - FF
     - +250.7
     - +2.8
     - +356.7
     - +41.6
   * - south
     - SS
     - +46.5
     - +37.7
     - +239.5
     - +77.5
   * - south
     - FF
     - +224.4
     - +2.4
     - +356.9
     - +34.7
   * - west
     - SS
     - +476.7
     - +33.2
     - +743.9
     - +86.6
   * - west
     - FF
     - +671.8
     - +10.3
     - +839.9
     - +41.4

On the west edge the worst input setup path is the ``rst_n`` bound and the
worst output setup path is a held-still ``scan_out`` pin. The AHB-Lite ports
alone have +1,016.3 ps (inputs) and +1,076.5 ps (outputs) of setup slack at
SS, and +1,114.0 ps and +1,148.3 ps at FF. Every port path meets its budget at
both corners; the thinnest are input hold at FF on the south edge
(``fb_rd_data[122]``, +2.4 ps) and the north edge (``l2_sw_data[11]``,
+2.8 ps), so a neighbour must not launch earlier than the block's mean clock
arrival. The worst port paths pass no SRAM.

Power
-----

The supply pins are the block's M9 straps: 44 ``VDD`` and 45 ``VSS`` straps,
vertical, 1.6 um wide at a pitch of 10.8 um for each net, from y = 1.071 to
119.349 um. ``VDD`` straps start at x = 5.48 um and ``VSS`` straps at
x = 2.28 um. Under them, horizontal M8 straps of 1.6 um at a 10.8 um pitch
and narrow M7 straps carry the supply down to the M5 and M6 mesh, the M1 and
M2 rails and the SRAMs' M4 supply pins.

The specification allows 3% static IR drop on each rail, and the drop of the
block and of the chip grid add up. Sign-off fed the block from every M9 strap
as an ideal supply and found:

.. list-table:: Static IR drop, sign-off run of the sixth pass (0.7 V)
   :header-rows: 1

   * - rail
     - block
     - left for the chip grid up to the M9 straps
   * - ``VDD``
     - 1.05% (7.34 mV)
     - 1.95% (13.66 mV)
   * - ``VSS``
     - 1.55% (10.8 mV)
     - 1.45% (10.2 mV)

The chip grid must therefore hold every M9 strap of the block within 1.45% of
the supply on ``VSS`` and 1.95% on ``VDD``, across all straps, under full-rate
operation. The block's figure counts 4 mW for each SRAM. The power of the bench
workload at TT is 89.81 mW, 62.9 mW of it in the SRAMs (same run).

Scan
----

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - input, output
     - length (flops)
   * - 0 and 1
     - ``clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,397 each
   * - 2 to 14
     - ``clk``
     - ``scan_in[i]``, ``scan_out[i]``
     - 1,396 each
   * - 15
     - ``hclk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 143

Chain i's pins lie in the i-th sixteenth of the west edge from the south, and
chains 0 to 14 hold the core flops in bands from south to north. No chain
changes clock domain, so there is no lockup latch. The scan flops (``SDFH``)
have only an inverting output, so each flop inverts, and a chain of odd length
delivers its pattern inverted, one of even length as it went in. ``scan_en`` opens every clock gate
and selects every scan input, and holds the SRAMs' chip and write enables off.
The shift simulation of the final database (``make check-scan-shift``, sixth
pass) found every chain at its length and polarity.

Keep-outs and routing over the block
------------------------------------

The LEF abstract obstructs M1 to M9 from x = 0 to 480.60 um over the full
height, so the chip router may use no layer over the block. Signals reach the
pins from outside the north, south and west edges, on M5 and M4. The last
1.08 um at the east edge holds no shape of the block, but a halo of at least
that width is advised on every side, since the die edge is the pin edge. The
chip grid reaches the block only at its M9 supply pins. Its own straps must
stop at the block's edge or join its M9 straps collinearly, and bumps over the
block land on the block's M9 straps.

SRAM models
-----------

The nine SRAMs are the kit's fakeram macros: four ``fakeram_256x128``, one
``fakeram7_256x32``, two ``fakeram_256x64`` and two ``fakeram7_64x256``. They
are place-holders with an abstract and a timing view but no layout.

- Their Liberty view is typical only. The block's timing reads it at SS and FF
  alike, with a 10% derate on its arcs, so every slack on a path through an
  SRAM pin is an estimate and is marked so in the timing reports. The worst
  setup path of the block at both corners is of that kind.
- The GDS holds each of them as an empty cell of its own name, so the chip
  must merge a real layout or keep them as black boxes, and sign-off treated
  them as black boxes in DRC and LVS.
- ``fakeram7_64x256`` has no simulation model in the kit. The project's own
  models of all four are in ``tb/models``.

Throughput and latency
----------------------

With one AES round unit (``N_ROUND_UNITS`` = 1), the bench workload of the
sign-off run of the sixth pass (RTL c085b5b) saves 256 lines, restores
them and then runs save and restore streams of two contexts together, against
a memory model with 100 cycles of read latency:

.. list-table::
   :header-rows: 1

   * - figure
     - target at one round unit
     - result (cycles)
   * - save line, sustained
     - 90
     - 76
   * - restore line, sustained
     - 90
     - 90
   * - restore data beat, south input to north output
     - 4
     - 2
   * - restore last beat with its verify result
     - 24
     - 21

At 941 ps a save line every 76 cycles is 0.89 GB/s and a restore line every 90
cycles 0.76 GB/s, at the period that setup meets on the sixth pass.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the committed
scripts and the named database, and reads each one back with its consumer.
It fails when a read-back fails or when the pin tables of these notes differ
from the database. ``make handoff-case`` runs each read-back on
a bad copy of its view (``tests/cases/handoff_bad.sh``) and fails unless each
one fails.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff``
     - read back by
   * - routed database
     - ``nilgai_cse.odb``
     - (copy)
   * - layout, SRAMs as empty cells
     - ``nilgai_cse.gds``
     - KLayout, which finds one top cell of the die's size and nine empty
       SRAM cells
   * - abstract
     - ``nilgai_cse.lef``
     - OpenROAD, which checks the size, every signal pin's edge and layer,
       the supply pins on M9 and the obstructions on M1 to M9
   * - netlist for LVS, with supplies, taps and decaps, fillers left out
     - ``nilgai_cse.lvs.v``
     - OpenROAD, which links it and checks the instance and port counts and
       that every cell is on both supplies
   * - netlist for simulation, logic cells and SRAMs only
     - ``nilgai_cse.v``
     - OpenROAD, which links it and checks the instance and port counts
   * - parasitics at SS and FF
     - ``nilgai_cse.slow.spef``, ``nilgai_cse.fast.spef``
     - sta, which times the simulation netlist with them and the written
       SDC and must find the worst setup and hold slack that OpenROAD found on
       the database
   * - constraints
     - ``sdc/nilgai_cse.sdc`` (both modes, by ``SIGNOFF_MODE``), and
       ``sdc/nilgai_cse.MODE.CORNER.sdc`` as written for each mode and corner
     - sta, as above, for mode ``func`` only (the ``shift`` files are not
       read back)
   * - timing model, mode ``func``
     - ``nilgai_cse.slow.lib``, ``nilgai_cse.fast.lib``
     - sta, which times a top holding the model and must find the setup and
       hold arcs of every functional input and the clock-to-output arc of every
       functional output
   * - timing reports
     - ``timing/MODE.CORNER.rpt`` and ``.summary``
     - (reports)
   * - source of the views
     - ``source.txt``, the database, the GDS and the commit
     - (record)

Each corner's SPEF and model are made in an OpenROAD session of their own
with only that corner's Liberty loaded, because with both loaded the fast
model takes the slow clock-to-output. The model is written from a copy of the
SDC without ``set_driving_cell``, because ``write_timing_model`` would
otherwise count the input driver into every arc. The kit's extraction rules
hold one process corner, so both SPEF files carry the same parasitics, and the
corners differ in their Liberty only. ``ahb_htrans[0]`` has no arc in the
model, since the block does not read it. The timing reports read copies of the
kit's sequential Liberty without the clock gates' arc condition
``(ENA) + (!ENA * SE)``, made in the build (``make ungated-liberty``): with the
kit's files a session in mode ``shift`` finds a clock arrival at only 2,445 of
the 20,942 registers of ``clk``, and the fifth pass's reports, made that way,
read +8.6 ps of hold at FF in mode ``shift`` where sign-off read +1.36 ps.

.. list-table:: Timing in the reports (ps), make handoff on the sixth pass
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack
     - worst hold slack
   * - ``func``
     - SS
     - +0.6 (register to register, no SRAM)
     - +15.6
   * - ``func``
     - FF
     - +224.4
     - +2.0
   * - ``shift``
     - SS
     - +476.7
     - +11.4
   * - ``shift``
     - FF
     - +671.8
     - +2.0
