Fifth pass: the final-route repair round and the ECO's clock round
==================================================================

``make signoff`` ran from a clean clone of commit 53ab91c into an empty build
folder, on this machine's 15 cores with the thread counts that the Makefile
pins (eight, twelve in detailed routing). The clone was fast-forwarded twice
while it ran: to 1b5459c during the tree stage (the ECO stage's clock round:
the Makefile's ``eco`` recipe, ``flow/eco.tcl``, ``flow/eco_clock.tcl``, and
records), and to 35c1fa2 during the ECO stage (``signoff/pending``). No file
that a stage before the ECO reads changed, and each changed file was in place
before the step that reads it (the ECO stage's sub-make reads the Makefile when
it starts), so the run is that of 35c1fa2. It is the first clean run of the
global-route stage's final repair round (commit 9e743ca) to a routed database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 4 min 45 s
     - as the fourth pass
   * - floorplan and placement
     - 16 min
     -
   * - clock tree
     - 27 min 13 s
     - setup -8.36 ps, hold +9.56 ps on the estimates, as the fourth pass to
       the digit
   * - global route
     - 49 min 50 s
     - before repair -13.10 ps, TNS -0.19 ns, hold -36.67 ps; 881 hold
       buffers; full route after repair -82.50 ps, TNS -2.60 ns, 80 slew
       misses; final repair round +0.90 ps, TNS 0, hold -1.17 ps, no slew or
       capacitance miss; 0 edges over capacity, 32.31% of the resources used
   * - detailed route
     - 1 h 12 min 30 s (twelve threads)
     - 32,892 violations after the first round, then 3,888, 2,232, 31, 4 and
       0; peak 47.6 GB in the router's own count, 0.2 GB of swap in use at
       one reading (free, during its fourth round)
   * - ECO, threshold rounds
     - 11 min 31 s and 11 min 27 s
     - extracted: setup -27.10 ps, TNS -0.11 ns, hold -5.86 ps, 32 slew misses;
       14 threshold swaps, then +1.43 ps, TNS 0, 13 hold paths below zero,
       31 slew misses; the second round found nothing to swap
   * - ECO, clock round
     - 6 min
     - 24 clock-cell swaps (below); setup +1.33 ps, no hold endpoint under
       1 ps, 31 slew misses
   * - ECO, final report and GDS
     - 12 min 30 s
     -
   * - sign-off run (``signoff run --record``, eight jobs)
     - about 59 min (its last timed check, ``rtl``, ended 3,537 s after the start)
     - SIGNOFF OPEN, 26 checks pass (below)

The clock round on this database (``5_4_eco_clock.log``):

.. code-block:: text

   eco clock: before, setup 1.43 ps, 18 hold endpoints under 1.0 ps, shortfall 45.64 ps
   eco clock: mean latency of clk at slow 380.13 ps over 20942 registers
   eco clock: mean latency of clk at fast 223.25 ps over 20942 registers
   eco clock: 17 clock cells drive registers more than 40.0 ps after the mean
   (12 kept, 5 undone)
   eco clock: round 1, 14 hold endpoints, 9 clock cells to try (9 kept)
   eco clock: round 2, 5 hold endpoints, 2 clock cells to try (2 kept)
   eco clock: round 3, 2 hold endpoints, 1 clock cells to try (1 kept)
   eco clock: 24 clock swaps written to .../eco/eco_clock_swaps.txt; setup 1.33 ps, 0 hold endpoints under 1.0 ps
   eco: after the clock swaps, extracted parasitics, 0 setup and 0 hold paths with negative slack
   eco: after the clock swaps, extracted parasitics, 31 slew and 0 capacitance misses

The kept swaps are the leaves ``clkbuf_leaf_153``, 154, 156, 158, 159, 171,
174, 195 and 86 of the free tree, ``clkbuf_leaf_30_clk``, the branch drivers
``clkbuf_4_8__f`` and ``clkbuf_3_4_0``, one SRAM clock buffer and eleven clock
gates, the same cells in the south port area as on the fourth pass's database.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN nilgai_cse (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  electrical   7 of 13 items passed, 1291 s
           fail slew/func/SS: 31 pins over; worst clock_gate_split_2825/SE 0.3678 ns (at most 0.32), clock_gate_split_2824/SE 0.3671 ns (at most 0.32)
           fail slew/func/TT: 10 pins over; worst clock_gate_split_2825/SE 0.3343 ns (at most 0.32), ...
           fail slew/func/FF: 8 pins over; worst clock_gate_split_2825/SE 0.3275 ns (at most 0.32), ...
           (shift mode alike: 31, 10 and 8 pins)
   PASS  slack        36 of 36 items passed, 1304 s
   PASS  clocks       16 of 16 items passed, 2588 s
   PASS  drc          3 of 3 items passed, 3270 s
   PASS  routing      6 of 6 items passed, 3370 s
   PASS  rtl          7 of 7 items passed, 3537 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The other checks passing are design, bench, size, placement, structure,
coverage, grid, equiv, crossings, lvs, power, parasitics, corners, ir,
exceptions, sdc, constrained, gatesim, macros, mutants and goals. ``lock``
reads N/A because the clone's parent folder holds no locked copy; the locked
limits in ``signoff/`` are the specification's, unchanged.

.. list-table:: Sign-off figures (``report.json``), against the fourth pass
   :header-rows: 1

   * - figure
     - fourth pass (bec1ae5)
     - fifth pass (35c1fa2)
   * - setup, worst (func, SS)
     - +0.878 ps
     - +1.329 ps
   * - setup, TT / FF
     - +160 / +226 ps
     - +161.9 / +227.2 ps
   * - hold, worst
     - -5.33 ps at FF, 10 endpoints
     - +1.36 ps at FF (func and shift); TT +6.9 / +3.2, SS +10.8 / +3.5 (func / shift)
   * - port registers from the mean (``clocks``)
     - 49.8 ps at SS, 3 of 706 over 47.05
     - 44.3 ps at SS (``u_fb_port.mb_rd_data[116]``), 0 of 706 over
   * - clock skew, SS
     - 70.9 ps
     - 65.3 ps
   * - clock-pin slew, TT (limit 60 ps)
     - passes
     - 52.0 ps
   * - slew misses, SS / TT / FF
     - 110 / 71 / 68
     - 31 / 10 / 8
   * - capacitance misses
     - 0
     - 0
   * - DRC (sign-off deck, 128 of 637 windows)
     - 0
     - 0 (72,725 markers in the 15 rules that stock blocks break too)
   * - router violations
     - 0
     - 0
   * - IR drop, worst rail
     - passes
     - 1.55% (10.8 mV, VSS); VDD 1.05% (7.35 mV)
   * - power, bench workload at TT
     - 89.74 mW
     - 89.81 mW (62.9 mW in the SRAMs, estimates on typical-only views)
   * - cells: synthesized / placed
     - 103,770 / not read
     - 103,773 / 118,568
   * - cell area, wire
     - 18,131 um2, 1,284,400 um
     - 18,137 um2, 1,283,369 um
   * - bench: save line, restore line, restore beat, restore last
     - 76, 90, 2, 21 cycles
     - 76, 90, 2, 21 cycles

Hold and port skew are closed by the clock round: the leaves that it made
faster are the ones that held the fourth pass's misses. The last hold path at
FF still ends on one of them, behind the long wire from its branch driver:

.. code-block:: text

   Startpoint: u_mac_buffer.mb_wr_data[126]$_DFFE_PP_   Endpoint: u_fb_port.skid_data[126]$_DFF_P_ (func, FF)
     clock_gate_split_2343/GCLK (ICGx2_ASAP7_75t_L)                      0.2028 ^
     QN, hold38452 (BUFx2), NAND2x1, AO21x1, AND3x1, AO21x1, to D        0.2972 v  data arrival
     clkbuf_4_10__f_clk_regs/Y (BUFx12_ASAP7_75t_L), 18 loads, 52.7 fF    0.2041 ^
     clkbuf_leaf_153_clk_regs/Y (BUFx12_ASAP7_75t_SL)                    0.2801 ^  (76.0 ps with its input wire)
     clock uncertainty 8.0, library hold time 6.3 ps                     0.2959    data required
                                                                         0.0014    slack (MET)

The worst setup path at SS runs from a node-cache register on the free tree
through three fan-out buffers (43, 66 and 42 loads) and eleven gates into a
node SRAM's chip enable:

.. code-block:: text

   Startpoint: u_node_cache.state_set[1]$_DFF_P_   Endpoint: u_node_cache.g_bank[0].u_nodes.u_ram/ce_in (func, SS)
     clk, delaybuf_0/1, clkbuf_regs_0, ... clkbuf_leaf_21_clk_regs       0.4094 ^  launch clock
     QN (SDFHx1_SL), rebuffer30879, place28497 (43), place28495 (66),
       place28493 (42), NAND2x1, OA211x2, OR3x1, AND3x1, OR3x1, AND3x1,
       OA33x2, place21638, AND3x1_SL, AO21x1, place20858, OA21x2_SL      1.2006 v  data arrival
     ... clkbuf_leaf_32_clk, sram_clkbuf_2 (BUFx12_SL), ce_in/clk         1.2799 ^  capture clock
     clock uncertainty 28.0, library setup time 50.0 ps (typical-only view) 1.2019    data required
                                                                         0.0013    slack (MET, an estimate)

The global route, final table of the stage (``5_1_grt.log``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              782619        392144           50.11%             0 /  0 /  0
   M3             1361331        568834           41.79%             0 /  0 /  0
   M4             1129207        577782           51.17%             0 /  0 /  0
   M5             1487742        223040           14.99%             0 /  0 /  0
   M6              946470        401550           42.43%             0 /  0 /  0
   M7             1150560         52642            4.58%             0 /  0 /  0
   Total          6857929       2215992           32.31%             0 /  0 /  0

Slew, the open class
--------------------

The global-route stage's final round repairs slew to the limit on the global
route's parasitics, and routing then made the nets near the limit slower. On
this run's stage database ``make grt-slew VARIANT=rel`` (a copy of it) counts,
at SS on the global route: 0 pins over 320 ps, 83 over 90% of it, 263 over 85%
and 585 over 80%. After routing and extraction 31 pins are over, the worst by
15% (367.8 ps): 12 of them clock gates' scan-enable pins on ``net29724`` (57
loads, one ``BUFx5``; 211.7 ps at the driver, 367.8 ps at the far gates), the
others node-cache nets behind single weak drivers (``OAI21x1``, ``INVx1``, a
register's ``QN``, ``AO21x1``, 310 to 326 ps at the driver) or long wires. The
ECO changes no wire, so it cannot repair them.

Commit f5b1421 keeps 20% of each limit in hand in that round
(``GRT_FINAL_SLEW_MARGIN``). Judged at global route, the whole stage of that
flow from this run's tree database (variant ``s20``, four threads, 1 h 3 min
28 s):

.. list-table::
   :header-rows: 1

   * - global-route stage, same tree database
     - fifth pass (no margin)
     - ``s20`` (20% margin)
   * - final round: buffers inserted
     - 29 on 22 nets
     - 140 on 91 nets
   * - setup / hold after the round (ps)
     - +0.90 / -1.17
     - +0.95 / -1.17
   * - pins over 100 / 90 / 85 / 80% of 320 ps (``make grt-slew``)
     - 0 / 83 / 263 / 585
     - 0 / 0 / 0 / 0
   * - edges over capacity
     - 0
     - 0

It is not routed yet; the next ``make signoff`` routes it.

Hand-off
--------

``make handoff`` on this run's signed database (in the clone, with the pin
tables of ``doc/`` regenerated from it) built every view and read each back
in 16 min 53 s; the first try failed only where it should, on the committed
pin tables, which still held the first pass's pin offsets. The timing
summaries of the views (``build/handoff/timing/*.summary``) give setup +1.3
ps (an estimate, into an SRAM) and hold +10.8 ps at SS, +227.2 and +1.4 ps at
FF in mode ``func``, and every port path within its budget; ``doc/integration.rst``
now carries them.

Project scripts
---------------

The last part of ``make signoff`` on the signed database passed the scan
shift through all 16 chains (0 and 1 of 1,397 flops, inverting; 2 to 14 of
1,396, not inverting; 15 of 143 on ``hclk``, inverting), the four-state check,
utilization (46.5%), SLVT share (1.3%), the floorplan check (50.5% after
routing), the clock report at both corners and the MAC-region congestion of
the tree database's global route (43.2% on M6, the highest). ``make signoff``
ended after 4 h 42 min 24 s (``/usr/bin/time``) with status 0; its peak
resident memory was 48.7 GB (detailed routing). The routed tree, from the clock
report on the final SPEF (arrival at the register clock pins, ps):

.. list-table::
   :header-rows: 1

   * - clock report, routed and extracted
     - SS: min / mean / max, skew
     - FF: min / mean / max, skew
   * - ``clk``, 20,942 registers
     - 359.0 / 379.9 / 424.2, 65.3 (6.9% of the period)
     - 209.0 / 223.2 / 265.6, 56.6
   * - ``hclk``, 143 registers
     - 98.2 / 106.0 / 113.5, 15.3
     - 56.4 / 60.4 / 64.5, 8.2
   * - port registers against the mean: ``l2_*`` north / ``fb_*`` south / ``ahb_*`` west
     - -16.5 to +12.0 / -16.2 to +44.3 / -7.7 to +7.6
     - -10.9 to +12.9 / -10.4 to +42.2 / -4.0 to +4.1
   * - SRAM clock pins against the mean of ``clk``
     - 22.5 early to 7.0 late
     - 14.0 early to 5.1 late
   * - flops behind a clock gate
     - ``clk`` 88.3%, ``hclk`` 63.6%
     - same

The fourth pass's tree read 359.6 / 380.5 / 430.5 ps at SS (skew 70.9) with
the south port registers up to +49.8 ps. The tree as built is the fourth
pass's (the tree stage gave the same figures to the digit); the latest
register now arrives 6.3 ps earlier at SS, and the south port registers 5.5
ps nearer the mean, after the clock round's swaps.
