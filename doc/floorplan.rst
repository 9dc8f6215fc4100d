nilgai_cse floorplan
====================

nilgai_cse is hardened as one flat block in a strip between the L2 slice
(north) and the frame-buffer partition (south). Its outline is a rectangle four
times as wide as it is high, with the long edges north and south. Logic, the
nine SRAMs and the pins are placed so that data crosses the strip from south to
north in the restore column and from north to south in the save column. The
scripts in ``flow/`` find every object by query, so the same scripts serve any
outline that the arithmetic below gives.

Outline
-------

The core is sized for 46% utilization of standard cells and SRAMs, from the
first scan netlist. ``scripts/outline.tcl`` reads the synthesized database,
counts each flop at the area of its scan twin (``SDFHxN`` for ``DFFHQNxN``) and
solves for the core. The die is exactly four times as wide as it is high. The
core lies 1.08 um inside the die on every side and is a whole number of
0.27 um rows high, so its width is four times its height plus 6.48 um.

.. list-table:: Outline arithmetic (synthesis of the integrated RTL with one round unit)
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, as synthesized
     - 13,977 um2
   * - added by the scan flops (21,096 flops)
     - 1,538 um2
   * - SRAMs (four 256x128, one 256x32, two 256x64, two 64x256)
     - 10,486 um2
   * - total
     - 26,001 um2
   * - core needed at 46%
     - 56,523 um2
   * - core height H, from 4H^2 + 6.48 H = 56,523 and rounded up to a row
     - 118.26 um (438 rows)
   * - core width 4H + 6.48
     - 479.52 um
   * - die
     - 481.68 x 120.42 um
   * - starting utilization
     - 45.9%

The values go into ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/config.mk`` and
stay fixed from RTL freeze. ``make check-utilization`` holds the floorplan
database (the scan netlist in the outline) to 46% within two points.

Zones
-----

From west to east the strip holds four zones. Their boundaries are computed in
``flow/zones.tcl`` from the core box and the SRAM footprints, and the pin,
macro and region scripts share them.

.. list-table::
   :header-rows: 1

   * - zone
     - width
     - content
   * - registers and crossings
     - 30 um
     - AHB slave, registers, synchronizers, behind the west pins
   * - counter-node cache
     - 109 um
     - four node SRAMs in two facing pairs with a 16 um pin channel in each,
       the tag SRAM beside them facing the controller
   * - datapath
     - the rest (about 253 um)
     - restore column under ``l2_rr_*``, round units, MAC multiplier region,
       save column under ``l2_sw_*``
   * - staging and MAC buffer
     - 82.5 um
     - the two staging SRAMs over the two MAC SRAMs, in two columns facing a
       shared 16 um channel

SRAMs
-----

Every fakeram has its pins on its west edge in R0, so an SRAM in MY has them on
its east edge. Each SRAM is fixed upright with its pins towards the logic that
drives it. Positions snap to 2.16 um in y, where the rows and the M4 tracks of
the SRAM pins coincide, and to the 0.054 um site in x. Rows are cut 1 um around
every SRAM, which keeps standard cells out of that ring.

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - place
   * - node bank 0
     - MY
     - west end of the node-cache zone, centred in y
   * - node bank 1
     - R0
     - 16 um east of bank 0, pins facing it
   * - node bank 2
     - MY
     - back to back with bank 1
   * - node bank 3
     - R0
     - 16 um east of bank 2, pins facing it
   * - tags
     - MY
     - 2 um east of bank 3, pins facing the controller in the datapath
   * - staging high and low
     - MY, R0
     - top of the staging zone, either side of the shared channel
   * - MAC restore and save banks
     - MY, R0
     - bottom of the staging zone, under the staging SRAMs, pins on the channel

The pin channels were 12 um wide in the first full pass. Each carries the pins
of two SRAMs (about 540 for a node pair), and the detours that the router took
to reach them were the largest difference between estimated and routed wire
(run record "Wire RC calibration"). They are 16 um wide from the second pass
on, which leaves room for the cells that drive and capture those pins next to
them. The placer still keeps the drivers of node bank 0 a median 55 um from
its pins and the staging SRAMs' read-data loads 76 to 91 um away (``make
sram-reach``). Binding the pin cells to the channels, or a unit's registers to
its zone, made placement timing worse, not better, because that logic also
serves the datapath and the ports; neither is in the flow (run record "Pin
channels").

Global placement spreads the cells to a target density of 45%
(``PLACE_DENSITY``). The standard cells of the scan netlist cover about a third
of the core outside the SRAMs, so the first pass's 62% packed them into about
half of it and left both ends of the strip, where the staging and node SRAMs
stand, nearly empty; the staging logic was placed some 220 um from its SRAMs.
At 45% the cells reach the SRAMs, and routing starts with fewer cells crowding
the rails.

Pins
----

North and south pins are on M5 (0.024 um wide, 0.144 um deep) and west pins on
M4 (0.144 um deep, 0.024 um wide), drawn along their layer's direction, on the
routing tracks with at least one free track between neighbours.

.. list-table::
   :header-rows: 1

   * - edge
     - group, from west to east (west edge from south to north)
   * - north
     - ``l2_rq_*``, ``l2_rr_*`` (control, then data bits 0 to 127), ``clk`` at
       the middle of the edge, ``l2_sw_*`` (control, address, then data bits 0 to 127)
   * - south
     - ``fb_rq_*``, ``fb_rd_*``, ``fb_wr_*``
   * - west
     - one ``scan_in[i]`` and ``scan_out[i]`` pair in each sixteenth of the
       height, ``scan_en``, ``rst_n``, ``hresetn``, ``hclk`` and the AHB-Lite
       pins in the middle

Bit i of ``l2_rr_data`` stands directly over bit i of ``fb_rd_data``, so the
4-cycle restore path runs straight across the strip, and bit i of
``l2_sw_data`` stands over bit i of ``fb_wr_data``. The north and south pin
orders for the neighbouring partitions are those of ``flow/pins.tcl``.

MAC multiplier region
---------------------

The cells of ``cse_gf64_mul`` (kept as a module by synthesis) are placed in a
region in the middle of the datapath, over the full core height less two rows
at each end. Its width holds the multiplier's cell area at 40% density
(``MAC_REGION_DENSITY``). A partial placement blockage over it, at ten points
above that density to leave room for the buffers that placement keeps or adds,
keeps the global placer from packing it further or filling it with other
cells, so the round units are placed either side of it. After global
placement the blockage and the group are removed, because the legalizer treats
both as hard and could not place repair or clock buffers among the
multiplier's cells. The region stays in the database for the checks.
``make check-mac-congestion`` routes the placed design globally and reports the
usage of every layer from M2 to M7 over the region, against 90%.

Power grid
----------

The grid is built by ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width / pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018 / 0.54
   * - M5
     - vertical strap pairs
     - 0.12 / 5.4
   * - M6
     - horizontal strap pairs
     - 0.288 / 5.4
   * - M7
     - vertical straps under the M9 straps, joining M6 to M8
     - 0.288 / 10.8
   * - M8
     - horizontal wide straps
     - 1.6 / 10.8
   * - M9
     - vertical wide straps, the block's supply pins
     - 1.6 / 10.8

M8 and M9 run at one pitch over logic and SRAMs alike, so the SRAM zones are as
densely fed as the logic. pdngen joins only straps that cross, and M6 and M8
both run horizontally, so narrow M7 straps carry the connection. They take 5%
of the M7 tracks. Vias between M6, M7 and M8 are generated at a cut pitch of
0.078 um and between M8 and M9 at 0.114 um, which the V6 to V8 spacing rules
need. Each SRAM's M4 supply pins are joined to the M5 straps that cross it.
M8 and M9 have no resistance in the platform's RC table, so
``flow/layer_rc.tcl`` gives them the extraction rules' values for the flow's
grid analysis.

Scan
----

Synthesis maps every flop to ``DFFHQNxN``. After the floorplan,
``flow/scan_swap.tcl`` rebuilds each one as ``SDFHxN`` under its own name with
``SE`` on ``scan_en``. The clock gates come from synthesis with ``SE`` tied low,
and ``flow/clock_gate_test.tcl`` moves ``SE`` to ``scan_en`` before
floorplanning. After global placement ``flow/scan_stitch.tcl`` stitches 16
chains by location. Chains 0 to 14 hold the core-clock flops, sorted by y into
bands of equal count (within one flop) from south to north. Chain 15 holds the
fabric-clock flops, so no chain changes clock domain and no lockup latch is
needed. Each band is ordered east along its lower half and back west along its
upper half, so both ends lie near the chain's pins on the west edge. A chain
never ends on the first stage of a synchronizer. ``SDFH`` has only ``QN``, so
every chain inverts at each flop. ``scan_in[i]`` and ``scan_out[i]`` each get a
``BUFx2`` at the pin.

Clock tree
----------

The tree of ``clk`` is built of ``BUFx12`` only, with sink clusters of at most
12 registers within 30 um. Its wires are estimated with M5's resistance and
capacitance (``flow/layer_rc.tcl``), and global routing puts clock nets on M4
to M7. The platform's average of 51 ohm per mm would overstate them by more
than two and a half times.

Synthesis gives one clock gate to each enable, so a gate can clock registers
over the whole strip. Before the tree, ``flow/pre_cts.tcl`` splits each gate
into one ``ICGx2`` for every group of at most 12 of its registers within 20 um
(half perimeter), placed at the group's centre (``CLOCK_GATE_MAX_SINKS``,
``CLOCK_GATE_MAX_DIAMETER``). The gates are then leaves of one tree and drive
their registers with no buffer below them. The builder adds no delay buffers
(``-delay_buffer_derate 0``).

The three gates of ``hclk`` sit with their registers in a few um at the west
edge and are not split, because eleven split gates on that net made the tree
builder's sink clustering fail an assertion. The builder builds a tree only on
the nets that ``-clk_nets`` lists, so ``pre_cts.tcl`` adds the output nets of
the ``hclk`` gates to that list, and each gate gets a tree of its own below it.
Without it, a gate drove up to 46 registers directly, with a clock-pin slew of
128.9 ps at TT against the limit of 60 (run record "Three RTL defects after
the mends").

The tree builder would put the nine SRAMs on a tree of their own that is not
balanced with the registers. ``pre_cts.tcl`` therefore takes their clock pins
off ``clk`` before the tree is built. After the tree, ``flow/post_cts.tcl``
gives each SRAM a ``BUFx12`` of its own, placed 1.5 um from the SRAM on the
side of its clock pin. The buffer hangs on the nearest net, below no clock
gate, from which the clock pin arrives at or before the mean register arrival
less 20 ps (``SRAM_CLOCK_MARGIN``). The arrival is predicted at the slow corner
from the output arrival of the net's driver, 30 ps for the buffer and 0.1 ps
for each um of wire. Leaf balancing then pads the SRAM to the mean.

Leaf balancing measures, at the slow corner, the mean arrival of every leaf
net of ``clk``, which is a net that clocks registers or an SRAM directly,
against the mean of all registers of ``clk``. A leaf net whose mean arrival
is at least 14 ps early (``CLOCK_BALANCE_THRESHOLD``) gets ``BUFx12`` buffers
in series between its driver and its registers or SRAM, one for each 28 ps
(``CLOCK_BALANCE_STEP``), rounded to the nearest count. Tree buffers that the
net also drives are not delayed. When a clock gate drives the leaf net, the
buffers go ahead of the gate's clock pin instead, so that the delay is added
to its enable paths rather than taken from them. A late leaf net is left as
it is.

The SDC is then read again with propagated clocks, so that the port budgets
count from the built tree's mean arrival, and setup and hold are repaired at
the slow and fast corners together. ``make clock-report`` gives insertion delay
and skew overall, at the port registers and at the SRAMs.

Some leaves end up far from their branch driver: on the fourth pass a leaf of
the free tree in the south port area sat 57 um from it, and its registers were
the latest of the tree, set the port-skew miss and captured most hold misses.
The ECO stage therefore ends with a clock round (``flow/eco_clock.tcl``) on the
routed and extracted database: clock cells that drive registers more than 40
ps after the mean latency, and those that drive the capture register of a hold
endpoint under 1 ps (or the next cell up where that one is SLVT already), are
swapped to their SLVT twins one at a time, each kept only if setup and the
hold shortfall do not get worse. A twin has the same footprint and pins, so no
wire changes (run record "Fourth pass", the clock round). The round then runs
again for hold in sessions of one corner and one mode, as sign-off times them
(``eco-clock-corners``): each reads the extracted parasitics before the SDC, so
that the port budgets count from the same reference register as sign-off's,
and reads copies of the sequential Liberty without the clock gates' arc
condition, with which a session in mode ``shift`` finds a clock at only 2,445
of the 20,942 registers of ``clk``. Only the swaps that every session keeps are made (run
record "Sixth pass").

A slew round opens the stage (``eco-slew``, ``flow/eco_slew.tcl``). In a
session of the fast corner with the extracted parasitics, the driver of each
net with a pin over its slew limit moves toward the centre of that net's
loads, by the fraction of the way (a quarter, a half, three quarters or all of
it) that gives the lowest worst slew over the pins of its input and output
nets on an incremental global route from the database's own guides: the whole
way lengthens the driver's input net, which can then come close to its own
limit. Where the miss comes from the wire, as on the scan-enable net of the
layout of d4f1d11, a stronger or faster driver hardly helps. OpenROAD's
detailed router does not route a few changed nets among routed ones on a
database of this size: it took up every net again on top of the old wires, and
with only the changed nets' guides left it stopped on a pin of an untouched
net without access point. The round therefore takes off every signal wire and
keeps the guides, and the flow's own detailed route, filler and fill steps
route the design again in full. The threshold and clock rounds follow it, on
the final wires (run record "Slew round on the routed database").

Routing
-------

Signals are routed on M2 to M7, with M1 for pin access only, and M8 and M9
carry supply only. Placement's routability estimate reads an even adjustment
of 0.25 on every layer. The first global route with it used 35% of M2 to M4 and
M6 but only 14% of M5 and 3% of M7, with no overflow, so global routing takes
its own adjustments (``flow/global_route.tcl``): 0.50 on M2, which carries
most pin access, 0.35 on M3, 0.30 on M4, 0.25 on M6 and 0.15 on M5 and M7.
Global routing assigns layers by resistance as well as congestion
(``ENABLE_RESISTANCE_AWARE``): M6 and M7 have 0.26 to 0.62 times the
resistance per um of M2 to M4, and without it the tree database's setup read
-181.4 ps on its global route against -8.4 ps on the estimates; with it the
stage's first global route reads -13.1 ps (run record "Fourth pass"). The global-route stage repairs
setup and hold, routes the design again in full, and repairs design and setup
once more on that route inside an incremental route, then hold to the flow's
10 ps margin, since the final setup and slew repair can take hold negative.
The final design repair keeps 20% of each slew limit in hand
(``GRT_FINAL_SLEW_MARGIN``), since routing made the nets that it had left
near their limit up to 15% slower (run record "Fifth pass"). Routed on the
sixth pass, it left no slew or capacitance miss at any corner (run record
"Sixth pass").
Antennas are repaired after global and after detailed routing, though the
ASAP7 technology file has no antenna rules. The final report reads the
extracted parasitics into the slow and the fast corner.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - command
     - database
   * - starting utilization 46%
     - ``make check-utilization``
     - floorplan (scan netlist)
   * - SLVT at most 32% of the cells
     - ``make check-slvt``
     - placed
   * - global-route usage over the MAC multiplier at most 90% on every layer
     - ``make check-mac-congestion``
     - placed
   * - outline, utilization, keep-outs, pin sides, SRAM orientation, chains, routing layers
     - ``make check-floorplan``
     - placed

Each check fails on a missing database. ``make check-cases`` builds a bad
database for each from the scripts in ``tests/cases`` and shows that the check
fails on it.
