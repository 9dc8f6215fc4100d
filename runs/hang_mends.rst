Three RTL defects after the mends
=================================

The RTL at e639876, which carries the mends of the four defects in "Four RTL
defects and the 10 ns reset", had three defects that break rules of the
interface manual or the requirements with legal input. Two came in with those
mends and one was a case of the staging defect that they left. The mends are in
4ce1828, each with a bench run that fails on the unit file of e639876 and passes
on the mended RTL. The flow changed twice for the new layout: synthesis keeps
every state encoding, and only the gates on ``clk`` are split before the tree.

Defects, causes and mends
-------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
   * - the engine could stop for good after long stalls of ``l2_rr_ready``
       and ``fb_wr_ready``, with restores unanswered and saves unwritten
     - a staging release waited for a restore in the north port, which
       waited for a restore slot; the slots waited for counters from the node
       cache, which waited for a writeback entry, held in ``WB_WINDOW`` by the
       save window; the window was held open by the next save line, which had
       its counter in ``HEAD_ALLOC`` in front of a full save queue that needed
       that release
     - ``cse_save`` asks for a line's counter increment only while its queue
       has room, so no line holds the window open while it waits for a release
       (no flop added)
   * - a power-up ``HOLD`` or ``ERROR`` of the AHB slave survived any length
       of reset, kept ``ahb_hreadyout`` and ``ahb_hresp`` at power-up values
       and then sent one register access of its own
     - the slave's reset was gated by ``keep``, which held ``HOLD`` and
       ``ERROR`` whatever their origin
     - ``HOLD`` is kept through the reset only in the three edges after its
       address phase and ``ERROR`` only in the edge after it was entered, from
       two small histories (``taken_q``, ``error_q``, 4 flops) that are low at
       the first edge at which the reset reaches the slave, because a master
       drives no transfer while ``hresetn`` is low
   * - a restore of a staged line accepted behind a save beat 3 that a flush
       holds in the north port waited until the flush ended, its line was
       released meanwhile, and it read memory
     - the restore's ticket waited for that beat 3, and ``rq_stalled`` left
       the waiting restore out of ``rq_unsearched``
     - when a flush holds a beat at the head of the beat queue and the ticket
       is one ahead, the missing beat 3 is that line's (the queue and pin
       register hold three beats), so a restore of another context or line
       index counts as due and searches at once (``rq_pass_held``, no flop)

The ordering chapter and the interface manual state the two ordering rules,
and the specification the slave's reset.

Tests before and after
----------------------

Bench runs by ``tests/run_bench.sh`` and the register-path unit bench, on the
RTL with the one unit file of e639876 in place (``RTL=`` or a copied RTL
folder) and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - test
     - unit file of e639876
     - mended RTL
   * - ``evict``, last section (also at two and three round units in
       ``make rate``)
     - ``BENCH FAIL watchdog: no transfer on any port for 60000 cycles with
       traffic waiting, restores open or lines not written`` at cycle 210,227
       (one unit) and 205,797 (three units); seeds 1 to 5 all hang
     - pass
   * - register-path unit bench, ``powerup_reset`` (24 cases: ``HOLD`` or
       ``ERROR``, ``ahb_hreadyout`` 0 or 1, resets of 10 or 100 ns, address
       phase at the first, second or third edge)
     - every ``HOLD`` case fails, for example ``FAIL: 2 core accesses for the
       first write``; all 11 runs of the bench fail
     - pass, 10 to 15 wait states
   * - ``hits``, last section (27 points of the input: beat 3 61 to 79
       cycles after the flush command, the restore 2 to 10 cycles later,
       ``fb_wr_ready`` 20 to 80 cycles after it; a restore of the flushing
       context before the command; 279 steps of the earlier sweep)
     - ``BENCH FAIL data read of addr 1ac200000 for restore ID 22, accepted
       at cycle 339097 while the line was staged``
     - pass

The hang did not come from the random workload of three contexts with the two
stalls: 32 runs of it in this testbench (16 seeds with pools of eight lines
512 apart, 16 with scattered lines) moved and finished on e639876. The
``evict`` section drives the engine into the stuck state directly: four dirty
leaves of node set 0, then with ``fb_wr_ready`` low six saves of a cached leaf
and twelve restores of other leaves of the set. A trace of e639876 there showed
the full save queue with a line in ``HEAD_ALLOC``, the release requested and
not granted, a restore in the port's holding register, every restore slot
busy and the node cache in ``EVICT``. The watchdog now also fires while
restores are open or lines unwritten, where it had needed traffic still queued.

The ``ERROR`` power-up cases pass on e639876 too: its slave left ``ERROR`` at
the first edge and the reset then cleared ``IDLE``, so the wrong outputs fell
before the fourth edge, which the test does not judge. The top-level runs
``fabric_reset`` and ``reset_sweep`` pass on both slaves. Since the sign-off
bench takes twelve runs at most, the hang and flush-held sections were
appended to existing runs, as before.

On the mended RTL the twelve bench runs pass (18.7 s in all), the rate at one,
two and three round units is 75.7 and 75.6, 38.2 and 38.4, 27.9 and 31.0
cycles a line for save and restore (save at three units was 25.9 before the
first mend, since a line now waits for queue room before its counter), the
unit benches pass, and ``make check-x`` gives ``XCHECK PASS``.

Four-state check on the netlist
-------------------------------

``make check-x-netlist`` on the flow's synthesis of 4ce1828 passes
(``XCHECK PASS``, build 10 s, run 10 s), where it had failed on the power-up
``HOLD``. With the first ``clk`` edge delayed (``CLOCK_OFFSETS``) it passes at
0.05, 0.18 and 0.31 ns and fails at 0.44, 0.57, 0.70 and 0.83 ns, with
``ahb_hreadyout`` unknown from about 39 ns, as the link handshake's ``hold``
was found to fail before. That cause is not mended.

Flow
----

Synthesis ran ``synth`` with ``-nofsm``: the FSM pass had re-encoded the
three-bit state of ``cse_ahb`` as five one-hot flops, and the ``rtl`` check
pairs registers by name. The netlist now holds ``u_ahb.state[0]`` to ``[2]``.

The first tree stage on 4ce1828 stopped in the tree builder:

.. code-block:: text

   [INFO CTS-0027] Generating H-Tree topology for net hclk.
   [INFO CTS-0028]  Total number of sinks: 11.
   stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
    6# cts::SinkClustering::findBestMatching(unsigned int)

The eleven sinks were the three ``hclk`` clock gates split into eleven by the
project's gate split (``flow/clock_gates.tcl``), all within about 9 x 21 um at
the west edge; the run on e1dc6fc had ten and passed. The split serves the
balance of the ``clk`` tree over the strip, so it now splits the gates on
``clk`` only (a1174ab). The tree stage then ran to its end from the same placed
database (26 min 38 s): 3,253 gates on ``clk`` after the split, ``hclk`` with 3
gate sinks and 55 registers, setup -50.32 ps and hold +6.98 ps after its
repair, 6,817 hold buffers.

Layout and sign-off
-------------------

The layout of 4ce1828 ran the stages of ``make signoff`` in an empty build
folder on this machine's 15 cores, with the thread counts that the Makefile
pins: ``make flow-route`` to the end of placement, the tree stage again with
the flow of a1174ab from that placed database (the split of the ``hclk``
gates is the only change, and placement does not read it), then the global
and detailed route and fill of ``make flow-route`` and ``make
signoff-routed`` (the ECO stage, the whole sign-off run with ``--record`` and
the project's scripts) on a checkout of 4fe84dd, whose RTL and flow are those
of a1174ab. Helper bench runs and ``make function`` shared the machine during
the first two hours.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 3 min 39 s
     - 103,942 cells
   * - global placement
     - 6 min 25 s
     -
   * - clock tree
     - 26 min 38 s
     - setup -50.32 ps, hold +6.98 ps, 6,817 hold buffers
   * - global route
     - 39 min 41 s
     - before repair -43.82 ps, hold -16.03 ps; 542 hold buffers; full route
       after repair -94.72 ps, hold -5.85 ps; final round 116 hold buffers,
       setup +1.77 ps, hold +9.96 ps; no edge over capacity
   * - detailed route
     - 53 min 12 s (twelve threads)
     - 34,236 violations after the first round, then 4,607, 2,701, 63, 15,
       14, 14 and 0; peak 48.6 GB resident
   * - ECO stage
     - about 30 min
     - 39 threshold swaps (45 setup and 44 hold paths under zero before
       them); 16 clock swaps in three rounds of the session of mode ``func``
       at FF; no other session found a hold endpoint under 1 ps
   * - sign-off run (``--record``, eight jobs)
     - 78 min (last check ``rtl`` at 4,653 s)
     - SIGNOFF FAIL, 25 checks pass, ``clocks`` and ``rtl`` fail
   * - project scripts
     - about 10 min
     - every one passes

.. code-block:: text

   PASS  slack        36 of 36 items passed, 507 s
   FAIL  clocks       14 of 16 items passed, 2784 s
           fail slew/func/TT: 128.9 ps (at most 60), u_sync.held_addr[3]$_DFFE_PP_/CLK; 78 of 21108 pins over
           fail slew/shift/TT: 128.9 ps (at most 60), u_sync.held_addr[3]$_DFFE_PP_/CLK; 78 of 21108 pins over
   FAIL  rtl          4 of 6 items passed, 4653 s
           fail registers: 1 of 21251 registers' next states differ from the RTL: u_node_cache.state[0]
           error macros: 2 of 1279 macro inputs are undecided, with differences elsewhere: u_mac_buffer.u_save_bank.u_ram/ce_in, u_mac_buffer.u_restore_bank.u_ram/ce_in
           note: 1 registers of the RTL have no partner: u_node_cache.read_next[0]
   SIGNOFF FAIL nilgai_cse (not signed off): 25 passed; failed: rtl, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack by corner, from the sign-off run's figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``func``
     - +2.73 / +170.3 / +236.1
     - +14.1 / +9.4 / +1.06
   * - ``shift``
     - +485.0 / +608.2 / +676.7
     - +14.1 / +6.9 / +1.06

The other checks pass: design, bench, coverage (99.35% of lines, 99.26% of
branches), mutants (93.3% of 30, 95.0% of 20 in control), gatesim, size
(103,933 cells), structure, placement, grid, equiv, crossings, lvs,
parasitics, electrical, corners, power (90.39 mW on the bench workload at TT,
62.9 mW of it in the SRAMs), exceptions, sdc, constrained, macros, ir (1.56%,
10.9 mV), routing, drc (0) and goals. The project's scripts pass: scan shift
through 16 chains (8 x 1,397, 7 x 1,398 and 146 on ``hclk``), clock report,
``check-x``, utilization 46.4%, SLVT 1.2%, floorplan, and 43.2% (M6) over the
MAC multiplier.

The ``clocks`` failure comes from the gate split of a1174ab. Unsplit, the
three ``hclk`` gates drive 14, 34 and 46 registers each with no buffer below
them, and the tree builder adds none, so 78 clock pins of ``cse_sync`` and
``cse_ahb`` see up to 128.9 ps of slew at TT against 60. The split exists for
that reason on ``clk``. The next layout needs the ``hclk`` gates split again
with a sink count that the tree builder's clustering takes, for example a
group size that leaves the ``hclk`` net with other than eleven gates, and
that is a new tree stage and route. A threshold swap of the three gates
cannot close a factor of two.

The ``rtl`` failure is the register ``u_node_cache.read_next[0]``, which
synthesis folds away, so ``u_node_cache.state[0]``, which it loads, cannot be
paired. The same register had no partner in the run of ec866d1, whose list
of points not proved already held ``u_node_cache.state[0]`` among the
differences of the re-encoded AHB state. Keeping it
(``SYNTH_KEEP_REGISTERS`` in ``flow/config.mk``) is a synthesis change and
needs a new layout. The two undecided SRAM enables follow from it.

.. figure:: hang_mends_routed.png

   The RTL of 4ce1828 routed, after the ECO stage: node SRAMs at the west
   end, staging and MAC-buffer SRAMs at the east end, the GF(2^64)
   multiplier (orange) and the AES round units (green).

What is not closed
------------------

* ``clocks`` and ``rtl`` of the sign-off run above.
* ``make check-x-netlist`` fails with the first ``clk`` edge 0.44 to 0.83
  ns late (section "Four-state check on the netlist").
* From a power-up with the fabric reset synchronizer released and the slave
  in ``HOLD`` with ``ahb_hreadyout`` high, the slave runs on to ``ISSUE`` and
  ``WAIT`` before a reset arrives. A 10 ns reset whose synchronizer resolves
  one cycle late reaches it at the master's first address phase, so that
  write ends OKAY without effect (a copy of the register-path bench with the
  late stand-in, seeds 1 to 3). Taking an address phase in any state while
  ``rst_q`` is high would carry it out. The committed test powers the
  synchronizer up in reset.
* The random hang workload did not hang e639876 here, so the fixed ``evict``
  section stands for it.

``.ci/run`` on a clean clone of bc90c6e, with an empty home folder, took
1,331 s and passed, after the layout run.
