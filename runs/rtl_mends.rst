Four RTL defects and the 10 ns reset
====================================

The RTL with ``ERROR_COUNT`` taken in (5b9f856, the release 1.1 patches applied
to the tree) had four defects that break rules of the interface manual or the
requirements with legal input, and its four-state check held the resets for
twice the specification's minimum. Each mend below came with a bench run that
failed on 5b9f856 and passes on the mended RTL (fb1c629 and later). The mended
RTL was laid out by ``make signoff`` (section "Layout and sign-off" below), and
its sign-off run failed.

Defects, causes and mends
-------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - a restore waiting in the north port for a restore slot left its
       context idle, so a root or key commit was accepted and the flush did
       not wait for it
     - ``ctx_busy`` took restores from the restore slots only; a request in
       the port's pin or holding register counted for no context
     - the port reports the context of the restore it holds (registered, 17
       flops); it joins ``busy``, the commit checks and the flush's wait. A
       restore already in the port when a flush command is taken is ordered
       before the flush and let through; one accepted after it is held and
       the flush does not wait for it, so the two never wait for each other
   * - an AHB transfer in the first three ``hclk`` edges after ``hresetn``
       rises ended OKAY and was never carried out
     - the slave leaves reset three edges after the pin, and while ``rst_q``
       was high its state machine stayed in ``IDLE`` with ``ahb_hreadyout``
       high
     - the address phase is taken while ``rst_q`` is high and waits in a new
       state ``HOLD`` with ``ahb_hreadyout`` low until the slave leaves reset,
       then goes out like any other (state register 2 to 3 bits)
   * - a restore accepted while its line was staged could miss staging and
       read memory
     - the release grant waited only for a search in its compare or result
       cycle; a restore still in the port or on its way was not seen
     - a release waits while a restore in the port has not searched, and
       holds ``l2_rq_ready`` low meanwhile so that restores cannot starve it
       (2 flops)
   * - restore at three round units took 48.4 cycles a line against 32, and
       at two units 57.1 against 48
     - restores could hold three of the four keystream line slots, and a
       restore holds its slot until its data is forwarded, so the rate was
       bound by read latency
     - ``cse_pkg`` sizes keystream slots (4, 6, 6) and restore slots (6, 6, 8)
       from ``N_ROUND_UNITS``, and restores may hold all keystream slots but
       one; the one-unit hardware is unchanged
   * - the four-state check at 10 ns found ``l2_rq_ready`` unknown from the
       first restore request
     - the flushing context's one-hot was a shift by an index register with
       no reset
     - the one-hot is selected by ``flushing_q`` (no flop added)

Tests before and after
----------------------

Bench runs by ``tests/run_bench.sh``, on the RTL of 5b9f856 (``RTL=`` to a copy)
and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - run or script
     - on 5b9f856
     - mended
   * - ``rekey`` (the four north-port sections after the earlier cases)
     - ``BENCH FAIL AHB read at 004: 0100ff01, expected 0100fa05 under mask
       00000004`` (``busy`` of the waiting restore reads 0)
     - pass
   * - ``hits`` (staged-restore sweep after the earlier cases)
     - ``BENCH FAIL data read of addr 1a80000b8 for restore ID 12, accepted
       at cycle 226385 while the line was staged``
     - pass
   * - ``fabric_reset`` (transfers at the first three edges)
     - ``BENCH FAIL write of 00000043 to 00c at edge 1 after the fabric
       reset: the register then reads 00000000, expected 00000043``
     - pass
   * - ``tests/unit/run_regs.sh`` (11 seeds)
     - every seed: ``the transfer at edge 1 after the fabric reset ended OKAY
       after 0 core accesses``
     - pass
   * - ``tests/run_rate.sh`` (``make rate``)
     - 1 unit 75.7 and 75.6, 2 units 38.2 and 57.1 (fail), 3 units 25.9 and
       48.4 (fail), save and restore cycles a line
     - 75.7 and 75.6, 38.2 and 38.4, 25.9 and 31.0; pass
   * - ``scripts/check_x.sh`` (both resets 10 ns, then each alone)
     - ``XCHECK FAIL l2_rq_ready unknown from 1563.218 ns``
     - ``XCHECK PASS``

The four north-port sections were first separate runs (``port_root``,
``port_key``, ``port_flush``, ``port_flush_late``), and each failed on 5b9f856
at its ``busy`` read or its flush check. They and the staged-restore sweep were
then appended to ``rekey`` and ``hits``, because the sign-off bench takes
twelve runs at most, and ``rekey`` now stops at the first of them on 5b9f856.
At one round unit every figure of the twelve bench runs is unchanged (save 76,
restore 90 cycles a line, data beat 2, last beat 21).

``signoff run --only lock,design,bench,coverage,mutants`` on the mended RTL
(``make function``): lock, design, 12 bench runs,
coverage (99.35% of lines, 99.26% of branches) and mutants pass. The first draw
on the mended RTL (fb1c629 with the cases merged) left five survivors, 90% of
30 and 90% of 20 in control: the three of earlier draws and two new ones.

.. list-table::
   :header-rows: 1

   * - survivor
     - check added
     - on a copy of the RTL with the mutant
   * - ``rq_ticket_due`` stuck at 1 (a restore leaves the north port before
       the save beat 3 accepted ahead of it is staged)
     - run ``hits``: a save's beats 2 and 3 and a restore of its line held
       together by a flush, and released together when it ends
     - ``BENCH FAIL restore ctx 2 addr 1aa000065 beat 0: data 0000..., expected
       cf0f0b24eb2076bfb5d1b900132377da``
   * - ``hold_seen || rst_q`` stuck at 0 as the condition of ``ack <=
       request_q`` (the core does not follow the request toggle while the
       link is held or the core is in reset)
     - run ``core_reset``: register accesses while ``rst_n`` is held low for
       200 to 400 ns end ERROR during the reset and leave the registers at
       their reset values; run ``fabric_reset``: a fabric reset after a clear
       of ``ERROR_COUNT`` must not repeat it
     - ``BENCH FAIL AHB write at 048 during a core reset ended only after the
       release`` and ``BENCH FAIL AHB read at 0c0: 00000000, expected
       00000005`` (bench seed 3; with seeds 1 and 2 the mutant hangs at its
       first transfer, since ``ack`` keeps its power-up value)

The draw after these checks (be34d7e) gives 93.3% of 30 and 95.0% of 20 in
control, with only the three survivors of earlier draws. The same change put
the generator's ``IRQ_ENABLE`` at reset right: it is kept over a fabric reset
and cleared at a core reset, as the interface manual's reset table gives.

What is not closed
------------------

* ``make check-x-netlist`` runs the four-state bench in Icarus on the flow's
  synthesized netlist, with cell models from the kit's Liberty, so that an
  unknown select stays unknown. It fails on the current RTL, with
  ``ahb_hreadyout`` and ``ahb_hresp`` unknown from the release at 17.5 ns and
  every other control output but ``l2_sw_ready`` unknown later, because the
  reset of ``cse_ahb`` is gated by ``keep``, which depends on ``state``, so a
  power-up ``HOLD`` or ``ERROR`` is never cleared. On a copy with that reset
  condition reduced to ``rst_q``, the bench passes with the first ``clk`` edge
  delayed 0.05, 0.2173 and 0.35 ns and fails at 0.47, 0.59, 0.71 and 0.83 ns.
  There ``hold`` is unknown from 26.25 ns, one ``hclk`` edge after the fabric
  reset ends, because it is cleared on an ``echo_seen`` that takes its first
  known value at that same edge, and once the unknown ``echo`` that follows is sampled, ``request``
  is unknown from 33.75 ns and ``ahb_hreadyout`` from 36.25 ns. The
  specification's derivation that 10 ns covers the link round trip therefore
  does not hold with pessimistic unknowns.
* A restore accepted after a save beat 3 that a flush holds in the north
  port waits for that beat 3 until the flush ends, and no staging release
  waits for the restore (``rq_stalled`` leaves it out of ``rq_unsearched``).
  A staged line of another context is then released during the flush, and
  the restore reads memory. The run ``probe/flush_held`` (``make
  probe-flush-held``, outside CI and the sign-off bench) holds such a line at
  ``fb_wr``, lets the beats 2 and 3 of a save of the flushing context go 0
  to 30 cycles after the flush command starts on the bus, sends the restore
  0 to 2 cycles after that beat 3 and raises ``fb_wr_ready`` 0, 8 or 60
  cycles after the restore is accepted. On the current RTL it stops at
  ``BENCH FAIL data read of addr 1ac20005c for restore ID 28, accepted at
  cycle 201201 while the line was staged``. With the check only reported, a
  traced copy of the RTL gave a memory read in all 182 steps whose beat 3
  was accepted in or up to 20 cycles after the cycle in which the flush
  command was taken, and in none of the 97 steps whose beat 3 came 1 to 11
  cycles before it, when staging takes it at once.
* The restore is never one that the flush waits for, in the sweep or by the
  RTL. The port holds one restore, and a beat 3 stays in the port only
  behind a flush or an older restore, so a restore accepted after a held
  beat 3 is always accepted after the flush command. A restore of the flushing context accepted then
  reads a line staged before the command from memory with no beat 3
  involved, because releases pass every restore that the flush holds (14 of
  18 steps of a copy of the run with the line in the flushing context). The
  interface manual (section "Ordering between requests") does not say
  whether such a restore is served from staging.
* The rows of the specification's table of a fabric reset during an access
  were worked out from the RTL, not simulated one by one.
* Restore at three round units is 31.0 cycles a line against 32. Eight
  keystream slots gave 35.3, so more slots do not help; restores then wait for
  MAC-line fills, with one stored-tag lookup outstanding.

Flow to global route
--------------------

The committed flow ran from clean build folders to global route, on eight
threads, on the RTL with only ``ERROR_COUNT`` taken in (5b9f856) and on the
mended RTL (fb1c629). Figures are the flow's own reports at the slow corner
(setup) and the fast corner (hold).

.. list-table::
   :header-rows: 1

   * - stage
     - 5b9f856
     - fb1c629
   * - synthesis
     - 104,036 cells, 277 s
     - 103,972 cells, 238 s
   * - placement
     - setup -2.10 ps, 683 s
     - setup +16.50 ps, 573 s
   * - tree stage
     - setup -74.70 ps (TNS -36.7 ns), hold +9.87 ps, 6,998 hold buffers,
       1,551 s
     - setup -44.66 ps (TNS -24.3 ns), hold +3.03 ps, 4,674 hold buffers,
       1,461 s
   * - global route before repair
     - -18.81 ps, hold -12.18 ps
     - -7.13 ps, hold -5.27 ps
   * - full route after repair
     - -85.39 ps (TNS -12.05 ns), hold -3.78 ps
     - -82.45 ps (TNS -3.75 ns), hold -2.51 ps
   * - after the final repair round
     - -7.74 ps (TNS -0.014 ns), hold -12.69 ps, no overflow, 2,651 s
     - +0.20 ps (TNS 0), hold -12.58 ps, no overflow, 2,609 s

Release 1.0 reached -8.36 ps at the tree stage and +0.95 ps with hold -1.17 ps
after the final round (``runs/sixth_pass.rst``). On 5b9f856 the tree stage's
setup repair began from -334 ps at clock-gate enables
(``clock_gate_split_*/ENA``) and ended at ``u_node_cache.set_state``
registers; on the mended RTL the global route's repair met setup. In both runs the final repair round (``repair_design
-slew_margin 20``, 114 buffers, and a setup pass of 18 resized cells) took hold
from about -2.5 ps to -12.6 ps, since that round has no hold pass. This is the
first thing to read on the routed layout.

The mended run went on, outside ``make signoff``, with the flow's detailed
route on twelve threads (52 min 33 s, 48.5 GB peak resident, 0 violations
after its last round), fill and ``make eco`` (39 min: 22 threshold swaps in the
first round, then the clock rounds). The ECO's session of mode ``func`` at the
slow corner reported no setup or hold path with negative slack; its last
session, mode ``shift`` at the fast corner, reported 3 hold paths with negative
slack, the worst -2.33 ps. The final report's figures were not read and no
sign-off run was made on this database.

The three hold paths, read again on the ECO's final database in a session of
mode ``shift`` at the fast corner set up as sign-off's (``flow/eco.tcl`` in
clock mode with a script that only reports), were:

.. code-block:: text

   scan_in[0] -> scan_in_buffer_0 (BUFx2, LVT) -> u_node_cache.wb_words[1][378]/SI      -2.23 ps
   scan_in[1] -> ...                            -> u_node_cache.wb_words[0][379]/SI      -1.94 ps
   u_node_cache.fill_beat[2][49] -> OAI21x1 (LVT) -> g_bank[2].u_nodes.u_ram/wd_in[49]   -1.03 ps

The capture clocks of the first two already ran through SLVT cells from the
fourth level of the tree down, and the SRAM's clock through four SLVT balance
buffers; the data cells are LVT, the slowest threshold the flow uses, so no
threshold swap of the ECO stage could add delay there. Its session of mode
``func`` undid the swaps of ``clkbuf_3_3_0_clk`` and ``clkbuf_4_6_0_clk``,
which also clock the SRAM path's launch register, since they made its hold
shortfall grow. The
misses came from the final repair round at global route, which took hold from
-2.51 ps to -12.58 ps and had no hold pass. That round now repairs hold to the
flow's 10 ps margin after its setup pass (e1dc6fc). The global-route stage of
that flow, run from the tree database of the fb1c629 run on six threads
(44 min 12 s, 4.6 GB), found 108 endpoints under the margin there, inserted
110 hold buffers and ended at setup +0.20 ps (TNS 0), hold +7.60 ps, no slew
or capacitance miss and no edge over capacity.

.. figure:: rtl_mends_placed.png

   The mended RTL placed (fb1c629, ``make picture``): node SRAMs at the west
   end, staging and MAC-buffer SRAMs at the east end, the GF(2^64) multiplier (orange)
   in its region and the AES round units (green), as in release 1.0.

Layout and sign-off
-------------------

``make signoff`` ran in an empty build folder on commit ec866d1 (flow
e1dc6fc, RTL unchanged since fb1c629), on this machine's 15 cores with the
thread counts that the Makefile pins. The tree moved to 3a003e6 during the
run (the bench probe ``probe/flush_held``, read by no stage of the flow); the
sign-off step read the testbench of 3a003e6. A CI run and two bench helpers'
runs shared the machine during its first three hours.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 3 min 47 s
     - 103,963 cells
   * - floorplan and placement
     - about 14 min
     - global placement 9 min 9 s
   * - clock tree
     - 27 min 44 s
     -
   * - global route
     - 55 min 15 s
     - before repair -7.13 ps, hold -5.27 ps; 681 hold buffers; full route
       after repair -82.45 ps, hold -2.51 ps; final round 108 hold endpoints
       and 110 hold buffers, setup +0.20 ps, hold +7.60 ps; no overflow (the
       same figures as the stage run from the fb1c629 tree database)
   * - detailed route
     - 53 min 40 s (twelve threads)
     - 31,952 violations after the first round, then 3,904, 2,179, 49, 3, 3
       and 0; peak 47.4 GB resident, 1 GB of swap in use at one reading
   * - ECO stage
     - 40 min
     - 22 threshold swaps, then clock rounds; the one-corner sessions kept 3
       clock swaps and left 2 hold endpoints under 1 ps in mode ``shift`` at FF
   * - sign-off run (``--record``, eight jobs)
     - 73 min (last check ``rtl`` at 4,369 s)
     - SIGNOFF FAIL, 26 checks pass, ``slack`` and ``rtl`` fail
   * - project scripts
     - about 10 min
     - every one passes
   * - ``make signoff`` in all
     - 4 h 40 min, status 2
     -

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 944 s
           fail hold/shift/FF: -0.000113 ns (at least 0), scan_in[1] to u_node_cache.wb_words[0][379]$_DFFE_PP_/SI; 2 of 46292 endpoints miss, by 0.000196 ns in all
   FAIL  rtl          4 of 6 items passed, 4369 s
           fail registers: 132 of 21147 registers' next states differ from the RTL: u_ahb.ahb_hreadyout, u_ahb.ahb_hresp, u_ahb.request_addr[0], u_ahb.request_addr[10], u_ahb.request_addr[11] and 127 more
           note: 2 registers of the final netlist have no partner: u_ahb.state[3], u_ahb.state[4]
   SIGNOFF FAIL nilgai_cse (not signed off): 26 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks pass: lock, design, bench, coverage (99.35% of lines, 99.26%
of branches), mutants (93.3% of 30, 95.0% of 20 in control), gatesim, size,
structure, placement, grid, equiv, crossings, lvs, parasitics, electrical (0
slew or capacitance pins over, worst slew 297.2 ps at FF against 320),
corners, power (89.50 mW on the bench workload at TT, 62.9 mW of it in the
SRAMs), exceptions, clocks (port registers 33.3 ps at SS from the mean against
47.05, clock-pin slew 51.0 ps at TT), sdc, constrained, macros, ir (1.75% on
VSS, 1.05% on VDD), routing, drc and goals. Slack by corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``func``
     - +6.25 / +153.8 / +214.3
     - +11.8 / +10.1 / +3.2
   * - ``shift``
     - +485.7 / +608.4 / +677.0
     - +11.8 / +9.3 / **-0.11**

The worst setup path at SS runs from ``u_node_cache.nd_wr_beat[0]`` to
``u_fb_port.fb_wr_data[84]``.

The ``rtl`` failure comes from synthesis: Yosys's FSM pass re-encoded the state
register of ``cse_ahb``, which the mend of the fabric-reset defect widened from
two bits to three, as five one-hot flops. The check pairs registers by name, so
the recoded state and every register that it loads differ from the RTL.
Gate-level simulation and the bench pass on the same netlist. The state register needs
its encoding kept (``fsm_encoding`` set to ``none``, or the FSM pass left out of
synthesis), which changes the netlist and needs a new layout.

The hold misses are the two scan inputs that the fb1c629 database had left
short. Both capture registers sit on a leaf below ``clkbuf_1_0_1_clk``, whose
branch drivers the clock sessions had swapped to SLVT one per round from the
leaf upwards (``clkbuf_4_6_0``, ``clkbuf_3_3_0``, ``clkbuf_2_1_0``) until the
three rounds ran out:

.. code-block:: text

   eco clock: round 3, 2 hold endpoints, 1 clock cells to try
   eco clock: clkbuf_2_1_0_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL kept (hold): setup 676.43 ps, hold shortfall 5.05 -> 1.97 ps, 2 endpoints

The sessions of one corner now take up to eight rounds (adfe9da). The step
``eco-clock-corners`` and the final report and GDS ran again on a copy of the
ECO database as the first run had left it, with its three clock swaps made
(``make eco-clock-corners eco-final ECO_VARIANT=eco2``, then moved into place
as variant ``eco``): the session of mode ``shift`` at FF swapped
``clkbuf_1_0_1_clk`` and left no hold endpoint under 1 ps, mode ``func`` at FF
kept it, and mode ``func`` at SS kept it with setup going from +6.25 to +2.70
ps in its own session. ``signoff run signoff/nilgai_cse.toml --only slack``
on that database (eight jobs, its own output folder) then passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 477 s
           note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeram_256x128 and 1 more are estimates: the timing views are typical only
   figures: period_ns=0.941 setup_slack_ns=0.002704 hold_slack_ns=0.000488

No whole sign-off run was made on it, so the ``rtl`` failure above stands for
that database.

The picture is that database drawn from its DEF (``make picture
PICTURE_ODB=...``):

.. figure:: rtl_mends_routed.png

   The mended RTL routed, after the ECO stage: node SRAMs at the west end,
   staging and MAC-buffer SRAMs at the east end, the GF(2^64) multiplier
   (orange) and the AES round units (green).
