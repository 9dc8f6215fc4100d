Clock tree with the gates at the leaves
=======================================

The trials below start from the placed database of the first full pass
(``base/3_place.odb``, RTL cf75993) and stop after the tree, the SRAM clocks
and the balancing, before any repair. Each ran the tree stage's own
commands in one OpenROAD session on four threads. The figures come from
``scripts/clock_report.tcl`` with the slow corner alone loaded and the wires
estimated with the fitted wire RC (``runs/wire_rc.rst``); the hold counts
come from ``report_checks -path_delay min`` with both corners loaded.

Cause
-----

The tree builder puts every clock-gate clock pin on its macro tree, which
clusters sinks by 4 within 168 um, and builds a subtree of its own below each
gate:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 372 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2458 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

Synthesis gives one gate to each enable, so a gate clocks up to hundreds of
registers spread over the strip. The gates' clock pins arrive about 90 ps
before the registers, the gates' subtrees differ in depth, and the north port
registers hang on a few long, loaded branches. On the tree of the first full
pass the registers of ``clk`` spread from 408.9 to 511.2 ps (102.3 ps, 10.9%
of the period), the north port registers reach 69.1 ps after the mean, and
the SRAM clocks, each on a buffer hung two levels above its nearest leaf,
range from 37.1 ps early to 32.8 ps late.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - registers of clk, min / mean / max (ps)
     - skew
     - north ports, max - mean
     - SRAMs against the mean
     - hold misses
   * - first full pass (gates on the macro tree, SRAMs two levels up)
     - 408.9 / 442.1 / 511.2
     - 102.3
     - +69.1
     - -37.1 to +32.8
     - 5,998 (the same tree rebuilt, before repair)
   * - gates split to 12 registers within 20 um (``ICGx2``), macro clusters
       of 12 within 30 um, no tree below the gates, SRAMs one level up
     - 373.2 / 388.0 / 441.6
     - 68.4
     - +53.6
     - -5.4 to +73.2
     - 4,160
   * - same, late leaf buffers fed one level up, SRAMs two levels up
     - 373.6 / 388.4 / 452.3
     - 78.7
     - +63.9
     - -8.4 to +84.2
     - 4,194
   * - same gates, SRAM buffers hung by arrival (kept)
     - 373.6 / 388.7 / 420.3
     - 46.6
     - +28.1
     - -15.8 to +2.6
     - 3,526
   * - kept tree, scan chains in clock-leaf order
     - same
     - same
     - same
     - same
     - 1,644

Splitting the gates made 2,835 gates of the 371 and put them at the leaves:
the tree builder then clusters gate pins like registers, and each gate drives
its registers directly (``-clk_nets {clk hclk}`` leaves the gated nets
without a tree). Gated and free registers now arrive within 2 ps of each other
on average (416.4 and 414.7 ps with both corners loaded). A first trial with
16 registers a gate and a tree below each gate (three buffers under even small
gates) left the enables 200 ps late and was stopped; the split gates' enables
and scan enables need ``repair_design``, which the tree stage now runs before
timing repair.

Feeding the late leaf buffers one level up made them later, because the net
one level up runs from a branch point further away; it was dropped. Hanging
each SRAM's buffer a fixed number of levels above its nearest leaf left the
staging SRAMs 73 to 84 ps late, since the nearest leaves lie 57 to 69 um from
their pins. ``cse_hang_srams_timed`` instead takes the nearest net of the tree
whose driver arrives early enough for the SRAM pin to come 20 ps or more
before the mean, and the balancing pads it to the mean. The kept tree has the
registers within 46.6 ps (5.0% of the period) and every port group and SRAM
within 28.1 ps of the mean; the sign-off limit for port registers is 47.05 ps.

.. code-block:: text

   clock   period registers     min    mean     max    skew  skew/%
   clk        941     20955   373.6   388.7   420.3    46.6     5.0
   group  edge   clock  registers     min    mean     max    skew  min-mean  max-mean
   l2_*   north  clk          353   374.9   395.9   416.8    42.0     -13.8     +28.1
   fb_*   south  clk          353   375.0   389.6   409.2    34.2     -13.7     +20.5

Scan order
----------

Two thirds of the hold misses after the kept tree were scan inputs: 2,415 of
3,526, then 727 data inputs and 373 SRAM inputs. The chains are stitched by
location after global placement, before the gates are split, so neighbours in
a chain often sit on different leaves. ``flow/scan_order.tcl`` keeps each
chain's flops and ends and reorders them leaf by leaf, the leaves in a
nearest-neighbour tour; the scan-input misses fell to 555 and all misses to
1,644. The scan shift simulation (``scripts/scan_shift.sh``) passed on the
reordered database.

A larger split, 24 registers within 36 um on ``ICGx4`` (1,351 gates), cut the
enable misses after ``repair_design`` from 693 to 320 but spread the registers
over 67.5 ps (north ports +11.5 ps, SRAMs -10.0 to +13.1 ps). The first trial
with it lost one gate's clock in the tree builder: two gates placed at the same
centre, and the builder kept one. The tree stage now legalizes the gates before
the tree and stops if a gate is left without a clock.

Tree stage of the second pass
-----------------------------

The second pass (variant ``p2``: synthesis with the register arrays mapped per
element, placement at 45% density, 16 um pin channels) ran the kept tree,
the scan order, ``repair_design`` and timing repair at both corners:

.. list-table::
   :header-rows: 1

   * -
     - first full pass
     - second pass
   * - clock gates
     - 371
     - 3,206
   * - registers of clk, min / mean / max (ps, SS)
     - 408.9 / 442.1 / 511.2
     - 342.4 / 386.9 / 432.4
   * - north and south port registers, max - mean (ps)
     - +69.1, +20.1
     - +40.0, +28.9
   * - hold misses before repair
     - 15,014
     - 3,957
   * - hold after repair (ps, FF)
     - -86.1, 3,306 buffers
     - +6.8, 7,216 buffers
   * - setup after repair (ps, SS)
     - -9.1 (platform wire RC)
     - -156.2, 4,594 endpoints (fitted wire RC)

The setup figures are not comparable: the second pass estimates wires with the
fitted RC, under which the first pass's routed database reads -129.5 ps. Its
worst setup paths are clock-gate enables fed by the synchronized reset through
the split gates' longer enable nets, and node-cache paths of twenty gates. In
the second pass the scan enable still had a setup budget of one core period in
the flow's constraints, so 4,174 scan-enable paths took part in the repair; the
flow now gives them one shift period, as neither sign-off mode times them.
The registers spread over 90.0 ps against 46.6 ps in the trial on the first
pass's placement; the earliest registers are not yet explained.
