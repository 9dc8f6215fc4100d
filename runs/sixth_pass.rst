Sixth pass: the slew margin routed, and the ECO's clock round in sign-off's sessions
====================================================================================

``make signoff`` ran from a clean clone of commit bb37985 into an empty build
folder, on this machine's 15 cores with the thread counts that the Makefile
pins (eight, twelve in detailed routing and the ECO). The clone was
fast-forwarded twice while it ran: to 6c4a9e7 during detailed routing (a new
Makefile target, ``sram-reach``, two experiment scripts and run records; no
stage reads them) and to 9e6f439 during the ECO stage (``signoff/pending``
emptied, read only by the sign-off run). It is the first routed run of the
20% slew margin in the global-route stage's final repair (commit f5b1421).

That run ended SIGNOFF FAIL on one hold endpoint in mode ``shift`` (below).
The ECO stage was changed at the cause (commit 7cedbbb), the clone
fast-forwarded to it, and the run restarted from the step that changed: the
new ``eco-clock-corners`` step on the ECO variant's database as the earlier
steps had left it, then the final report and GDS, the whole sign-off run and
the project's scripts. No file read by an earlier step changed. ``make
signoff`` of 7cedbbb from an empty folder has not been run: that is the next
run, and release 1.0 waits for it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 3 min 24 s
     - 103,773 cells, as the fifth pass
   * - floorplan and placement
     - 10 min
     - the same detailed placement as the fifth pass (the flow's checksum of
       ``3_5_place_dp.odb``, ``621ac6e9f7e91c433356``, in both logs)
   * - clock tree
     - 20 min 58 s
     - setup -8.36 ps, hold +9.56 ps on the estimates, 6,846 hold buffers, as
       the fifth pass to the digit
   * - global route
     - 36 min 38 s
     - before repair -13.10 ps, TNS -0.19 ns, hold -36.67 ps; 881 hold
       buffers; full route after repair -82.50 ps, TNS -2.60 ns, 80 slew
       misses; final round with the 20% margin: 140 buffers on 91 nets, +0.95
       ps, TNS 0, hold -1.17 ps, no slew or capacitance miss; 0 edges over
       capacity, 32.29% of the resources used
   * - detailed route
     - 45 min 51 s (twelve threads)
     - 32,784 violations after the first round, then 3,843, 2,244, 61, 6, 6
       and 0; peak 47.6 GB in the router's own count (46.5 GiB resident);
       0 swap in use at the one reading taken (during its second round)
   * - ECO, threshold rounds
     - 6 min 15 s and 6 min 5 s
     - extracted: setup -13.76 ps, TNS -0.06 ns, hold -5.66 ps, **0 slew and
       0 capacitance misses**; 4 threshold swaps, then +0.59 ps, TNS 0; the
       second round found nothing to swap
   * - ECO, clock round (the flow's two-corner session)
     - 3 min 27 s
     - 21 clock-cell swaps; setup +0.59 ps, hold +1.51 ps, no hold endpoint
       under 1 ps in that session
   * - ECO, final report and GDS
     - 7 min
     -
   * - sign-off run (``signoff run --record``, eight jobs)
     - 43 min (its last check, ``rtl``, ended 2,591 s after the start)
     - SIGNOFF FAIL, 26 checks pass, ``slack`` fails (below)
   * - project scripts
     - 10 min
     - every one passes
   * - ``make signoff`` in all
     - 3 h 12 min 13 s (``/usr/bin/time``), status 2 (the sign-off run's
       failure)
     - peak resident memory 46.5 GiB, in detailed routing

The detailed route took 45 min 51 s against the fifth pass's 1 h 12 min 30 s
with the same rounds: its pin access and first round used about a third less
CPU time here (36 against 51 CPU minutes, 2 h 26 min against 3 h 37 min),
which points at load on the machine during the fifth pass rather than at the
route; the memory peak is the same, 47.6 GB.

The first sign-off run
----------------------

.. code-block:: text

   SIGNOFF FAIL nilgai_cse (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed, 412 s
   FAIL  slack        35 of 36 items passed, 414 s
           fail hold/shift/FF: -0.000653 ns (at least 0), scan_in[2] to u_node_cache.fill_beat[2][65]$_DFFE_PP_/SI; 1 of 46263 endpoints miss, by 0.000653 ns in all

Slew, the class that the fifth pass left open, passes at every corner: the
margin kept at global route held through routing. Setup was +0.594 ps at SS,
hold in mode ``func`` +0.25 ps at FF; the one miss is a scan input in mode
``shift``:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by clk)   Endpoint: u_node_cache.fill_beat[2][65]$_DFFE_PP_ (shift, FF)
     u_keystream.ctr[1][16]$_DFFE_PP_/CLK (the port budgets' reference)  0.2080 ^
     input external delay 0, scan_in[2], hold34252 (BUFx2), scan_in_buffer_2 (BUFx2), to SI   0.2566 v  data arrival
     clkbuf_leaf_279_clk/Y (BUFx12_ASAP7_75t_L), 12 loads, 40.9 fF        0.2181 ^
     _141284_/GCLK (ICGx2_ASAP7_75t_L), 8 loads                           0.2452 ^
     clock uncertainty 8.0, library hold time 3.0 ps                      0.2572    data required
                                                                         -0.0007    slack (VIOLATED)

Cause, seen in sessions of the ECO's own script on a copy of the ECO
database (variant ``ecot``): the clock round had judged hold in one session
with both corners loaded and the SDC read before extraction. The SDC counts
the port budgets from the register nearest the mean clock arrival at every
loaded corner, chosen when it is read; there the session chose
``u_fb_port.fb_wr_addr[21]`` (two corners, no wire delay yet) or
``u_aes_sched.g_unit[0].u_round/round_1[0]`` (fast corner alone, SDC still
before extraction), where sign-off, which reads the parasitics first and
times one corner to a session, chose ``u_keystream.ctr[1][16]``. A session
like sign-off's (its libraries, database and parasitics, the project's SDC)
gave -0.65 ps on that endpoint with sign-off's parasitics and with the ECO's
own extraction alike, so the extraction is not the difference. A second
fault showed in the same sessions: with the kit's clock-gate arcs, whose
condition is ``(ENA) + (!ENA * SE)``, a session in mode ``shift`` found a
clock arrival at 2,445 of the 20,942 registers of ``clk``; with that
condition taken out of copies of the sequential Liberty, at all 20,942, with
the same mean as sign-off's (223.78 ps at FF).

Fix (commit 7cedbbb): ``make eco`` gains the step ``eco-clock-corners``. Its
sessions load one corner (``ECO_CORNER``), read the extracted parasitics
before the SDC, and read copies of the sequential Liberty without the gate
condition, made in the build folder. Hold rounds run in mode ``shift`` at the
fast corner, then in mode ``func`` at the fast corner after trying the first
session's swaps there; every swap found is then tried in mode ``func`` at the
slow corner and in mode ``shift`` at the fast corner again, and only those
that every session keeps are made (``eco_apply.tcl``). On ``ecot``, then on
the run's own ECO variant:

.. code-block:: text

   eco clock: timing in mode shift
   eco clock: port budgets of clk count from u_keystream.ctr[1][16]$_DFFE_PP_/CLK
   eco clock: before, setup 671.68 ps, 1 hold endpoints under 1.0 ps, shortfall 1.65 ps
   eco clock: mean latency of clk at default 223.78 ps over 20942 registers
   eco clock: _141284_ ICGx2_ASAP7_75t_L -> ICGx2_ASAP7_75t_SL kept (hold): setup 671.68 ps, hold shortfall 1.65 -> 0.00 ps, 0 endpoints
   eco clock: timing in mode func                                    (fast corner)
   eco clock: before, setup 224.29 ps, 2 hold endpoints under 1.0 ps, shortfall 1.12 ps
   eco clock: _141284_ ICGx2_ASAP7_75t_L -> ICGx2_ASAP7_75t_SL kept (verify): setup 224.29 ps, hold shortfall 1.12 -> 1.12 ps, 2 endpoints
   eco clock: clkbuf_4_10__f_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL kept (hold): setup 224.29 ps, hold shortfall 1.12 -> 0.00 ps, 0 endpoints
   eco clock: clkbuf_leaf_155_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL undone (hold): setup 224.29 ps, hold shortfall 0.00 -> 0.00 ps
   eco clock: timing in mode func                                    (slow corner)
   eco clock: before, setup 0.59 ps, 0 hold endpoints under 1.0 ps, shortfall 0.00 ps
   eco clock: _141284_ ... kept (verify): setup 0.59 ps; clkbuf_4_10__f_clk_regs ... kept (verify): setup 0.59 ps
   eco clock: timing in mode shift                                   (fast corner, the check)
   eco clock: _141284_ ... kept (verify): hold shortfall 1.65 -> 0.00 ps; clkbuf_4_10__f_clk_regs ... kept (verify)
   eco_apply: 2 cells swapped

The two func-mode endpoints under 1 ps at FF are the south port registers
``u_fb_port.mb_rd_data[122]`` and ``[121]`` on ``clkbuf_leaf_155_clk_regs``
(+0.25 ps in the first sign-off run).

The second sign-off run
-----------------------

The restart (``eco-clock-corners`` 12 min, the final report and GDS 8 min,
the sign-off run 46 min with its last check, ``rtl``, at 2,682 s, the
project's scripts about 10 min; the hand-off views and a clean ``make
signoff`` ran beside it, so its times are not comparable):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 537 s
           slew/func/SS: 0 pins over; worst u_mac/place23109/A 0.2979 ns (at most 0.32)
           slew/func/TT: 0 pins over; worst place24420/A 0.2534 ns (at most 0.32)
           slew/func/FF: 0 pins over; worst place24420/A 0.2585 ns (at most 0.32)
           capacitance/*: 0 pins over; worst _117113_/Y 15.94 fF (at most 23.04)
   PASS  slack        36 of 36 items passed, 542 s
   PASS  clocks       16 of 16 items passed, 1615 s
   PASS  ir           2 of 2 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 2469 s
   PASS  routing      6 of 6 items passed, 2516 s
   PASS  rtl          7 of 7 items passed, 2682 s
   SIGNOFF PASS nilgai_cse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other checks passing are design, bench, coverage, mutants, size,
structure, placement, equiv, crossings, grid, lvs, parasitics, corners,
power, exceptions, sdc, constrained, macros, gatesim and goals. ``lock``
reads N/A because the clone's parent folder holds no locked copy; the locked
limits in ``signoff/`` are the specification's, unchanged. ``record`` wrote
the run's figures to ``runs/signoff.csv``.

.. list-table:: Sign-off figures (``report.json``)
   :header-rows: 1

   * - figure
     - fifth pass (35c1fa2)
     - sixth pass, first run (9e6f439)
     - sixth pass, restart (13f36ba)
   * - verdict
     - SIGNOFF OPEN (slew)
     - SIGNOFF FAIL (one hold endpoint)
     - **SIGNOFF PASS**
   * - setup, func SS / TT / FF (ps)
     - +1.33 / +161.9 / +227.2
     - +0.59 / +161.7 / +224.3
     - +0.59 / +160.2 / +224.4
   * - hold, func SS / TT / FF (ps)
     - +10.8 / +6.9 / +1.36
     - +15.6 / +10.7 / +0.25
     - +15.6 / +10.7 / +2.02
   * - hold, shift SS / TT / FF (ps)
     - +3.5 / +3.2 / +1.36
     - +2.37 / +3.31 / -0.65
     - +11.35 / +7.40 / +2.02
   * - port registers from the mean, worst (``clocks``, at most 47.05)
     - 44.3 ps
     - 44.2 ps
     - 40.4 ps (FF, ``u_fb_port.mb_rd_data[114]``); 37.5 at SS
   * - clock skew, SS
     - 65.3 ps
     - 66.1 ps
     - 63.4 ps
   * - clock-pin slew, TT (at most 60 ps)
     - 52.0 ps
     - 53.1 ps
     - 53.1 ps
   * - slew / capacitance misses, all corners
     - 31, 10, 8 / 0
     - 0 / 0
     - 0 / 0
   * - DRC (deck on 128 of 637 windows) / router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0 (73,548 markers in the 15 rules that stock blocks break too)
   * - IR drop, VSS / VDD
     - 1.55% / 1.05%
     - 1.55% / 1.05%
     - 1.55% (10.8 mV) / 1.05% (7.34 mV), both at the tag SRAM
   * - power, bench workload at TT
     - 89.81 mW
     - 89.81 mW
     - 89.81 mW (62.9 mW in the SRAMs, estimates on typical-only views)
   * - cells: synthesized / placed; cell area; wire
     - 103,773 / 118,568; 18,137 um2; 1,283,369 um
     - 103,773 / 118,681; 18,160 um2; 1,282,663 um
     - the same
   * - bench: save line, restore line, restore beat, restore last (cycles)
     - 76, 90, 2, 21
     - 76, 90, 2, 21
     - 76, 90, 2, 21

The worst setup path at SS (+0.6 ps) runs register to register, through no
SRAM, from a staging register through three fan-out buffers (34, 45 and 42
loads) into the save unit's keystream allocation:

.. code-block:: text

   Startpoint: u_staging.save_q[0]$_SDFFE_PP0P_   Endpoint: u_save.ks_alloc_addr[22]$_DFFE_PP_ (func, SS)
     clk, delaybuf_0/1, clkbuf_regs_0, ... clock_balance_448             0.4108 ^  launch clock
     QN (SDFHx1), _078818_ (INVx4, 34), place28089 (BUFx6f, 45),
       place28088 (BUFx5_SL, 42), OA211x2, OR3x1, AND3x1, OR3x1, AND3x1,
       NOR2x1, INVx1, place21588 (BUFx2, 9), OR3x1, AND2x2                1.2360 v  data arrival
     ... clkbuf_leaf_10_clk, _141423_/GCLK (ICGx2), CLK                  1.2854 ^  capture clock
     clock uncertainty 28.0, library setup time 20.8 ps                  1.2366    data required
                                                                         0.0006    slack (MET)

The worst hold path at FF (+2.0 ps, func and shift alike) is internal to the
register file, on the free tree against a gated branch:

.. code-block:: text

   Startpoint: u_regs.key_shadow[244]$_DFFE_PP_   Endpoint: u_regs.key0[244]$_SDFFE_PP0P_ (func, FF)
     clock_gate_split_2656/GCLK (ICGx2_ASAP7_75t_L)                      0.2028 ^
     QN, INVx1, OA211x2, to D                                            0.2595 v  data arrival
     clkbuf_4_14__f_clk_regs, clkbuf_leaf_105_clk_regs (BUFx12_L)        0.2445 ^  capture clock
     clock uncertainty 8.0, library hold time 5.0 ps                     0.2575    data required
                                                                         0.0020    slack (MET)

Hand-off
--------

``make handoff`` on the restart's database (in the clone of 13f36ba) built
every view and read each back in 12 min 37 s; the pin tables of ``doc/``
equal the ones it wrote. Its shift-mode reports now read the sequential
Liberty without the gate condition: hold at FF in mode ``shift`` +2.0 ps, as
sign-off's, where the fifth pass's reports, made with the kit's files, read
+8.6 ps against sign-off's +1.36 ps. Its timing summaries, in mode ``func``:
setup +0.6 ps and hold +15.6 ps at SS, +224.4 and +2.0 ps at FF; every port
path within its budget, the thinnest input hold at FF on the south edge
(``fb_rd_data[122]``, +2.4 ps, +0.25 ps in the first sign-off run) and the
north edge (``l2_sw_data[11]``, +2.8 ps). ``doc/integration.rst`` carries
them.

Project scripts
---------------

The last part of the restart (``make project-checks`` on the signed
database) passed the scan shift through all 16 chains (0 and 1 of 1,397
flops, 2 to 14 of 1,396, 15 of 143 on ``hclk``), the four-state check,
utilization (46.5%), SLVT share (1.3%), the floorplan check, the clock report
at both corners and the MAC-region congestion of the tree database's global
route (43.2% on M6, the highest); 1 h 9 min 40 s for the whole restart
(``/usr/bin/time``), status 0. The routed tree, from the clock report on the final SPEF
(arrival at the register clock pins, ps):

.. list-table::
   :header-rows: 1

   * - clock report, routed and extracted
     - SS: min / mean / max, skew
     - FF: min / mean / max, skew
   * - ``clk``, 20,942 registers
     - 358.9 / 380.8 / 422.3, 63.4 (6.7% of the period)
     - 209.4 / 223.8 / 264.4, 55.0
   * - ``hclk``, 143 registers
     - 98.2 / 106.0 / 113.8, 15.5
     - 56.4 / 60.5 / 64.5, 8.1
   * - port registers against the mean: ``l2_*`` north / ``fb_*`` south / ``ahb_*`` west
     - -17.1 to +11.4 / -15.3 to +37.5 / -7.8 to +7.8
     - -11.4 to +12.6 / -10.1 to +40.4 / -4.1 to +4.1
   * - SRAM clock pins against the mean of ``clk``
     - 22.7 early (tags) to 7.8 late (node bank 3)
     - 14.1 early to 5.6 late
   * - flops behind a clock gate
     - ``clk`` 88.3%, ``hclk`` 63.6%
     - same

Against the fifth pass (SS 359.0 / 379.9 / 424.2, south port registers up to
+44.3 ps) the latest register arrives 1.9 ps earlier and the south port
registers 6.8 ps nearer the mean.

The layout (``runs/sixth_pass_routed.png``, the final report's view scaled to
1,200 pixels):

.. image:: sixth_pass_routed.png

The clean run of the candidate
------------------------------

``make signoff`` from a clean clone of 13f36ba into an empty build folder,
fast-forwarded during its global route to 824f652 and 2710b23 (records and
README only, which no stage reads). Its first hour shared the machine with the
restart's sign-off run, the hand-off views and CI, so its early stage times
are longer than the first run's; its detailed route ran alone.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis, floorplan and placement
     - 3 min 17 s (synthesis), 10 min 47 s (global placement)
     - the same detailed placement (``3_5_place_dp.odb`` checksum
       ``621ac6e9f7e91c433356``)
   * - clock tree
     - 20 min 1 s
     - as the first run
   * - global route
     - 37 min 39 s
     - final round +0.95 ps, hold -1.17 ps, no slew or capacitance miss, as
       the first run
   * - detailed route
     - 49 min 23 s (twelve threads)
     - 32,784, 3,843, 2,244, 61, 6, 6 and 0 violations, as the first run;
       47.8 GB resident at its highest reading and 1.1 GB of it swapped out
       from its second round on (``VmSwap`` of the router, read every 30 s)
   * - ECO
     - 37 min (threshold rounds 7 min 33 s and 7 min 30 s, clock round 4 min, one-corner sessions 9 min, final report and GDS 7 min)
     - the same swaps as the restart: 4 threshold, 21 in the clock round, 2 in
       the one-corner sessions (``_141284_``, ``clkbuf_4_10__f_clk_regs``);
       the final netlist (``6_final.v``) and DEF are byte for byte those of
       the restart
   * - sign-off run
     - 53 min (its last check, ``rtl``, at 3,179 s; the hand-off views ran beside it)
     - **SIGNOFF PASS**, 27 checks; setup +0.59 ps at SS, hold +2.02 ps at FF
       in both modes, port registers 40.4 ps from the mean, slew and
       capacitance 0 at every corner, IR 1.55% (VSS), 1.05% (VDD), power 89.81 mW
   * - project scripts
     - about 10 min
     - every one passes: scan shift (16 chains), four-state check, clock report at both corners, utilization 46.5%, SLVT 1.3%, floorplan, MAC region 43.2% on M6
   * - ``make signoff`` in all
     - 3 h 48 min 51 s (``/usr/bin/time``), status 0
     - peak resident memory 45.8 GiB (47,999,692 KB), in detailed routing

What is open
------------

- Margins are thin: +0.59 ps of setup at SS and +2.0 ps of hold at FF.
- Detailed routing peaks at the machine's memory: 47.8 GB resident and
  1.1 GB swapped out on the clean run (finding 8's memory part stays open);
  its time, 45 to 49 min, and the whole ``make signoff``, 3 h 48 min 51 s, are within
  the four hours asked.
- The placement stage's repair on the platform's wire RC (run record "Pin
  channels"), held out of the flow.
- Margins are thin: +0.6 ps of setup at SS and +2.0 ps of hold at FF.
- Detailed routing still peaks at 47.6 GB, the machine's memory.
