Slew round on the routed database
=================================

The layout of d4f1d11 ("Trees below the hclk gates and the slave's reset")
ended SIGNOFF FAIL on ``electrical`` (one scan-enable net at FF) and ``rtl``
(``u_regs.root_high`` merged by synthesis). This run keeps that layout's
routed and filled database, the flow's own result of the RTL of d4f1d11, and
runs the ECO stage of 2dd0bb0 on it, with the slew round first, then the
whole sign-off and the project's scripts (``make signoff-routed``).

Changes
-------

``signoff/nilgai_cse.toml`` lists ``u_regs.root_high`` under
``[[retimed]]``: synthesis keeps ``u_regs.key_word[0]`` for both, since both
load ``access_addr[2]`` when ``access_valid`` is high (e8ab8c3). ``signoff run
--only rtl`` on the netlist of d4f1d11 with that entry passed, 7 of 7 items,
in 544 s, with 111 of 65,135 compare points resting on 20,000 random cycles
(the MAC multiplier's ``full_q`` bits).

The slew round (``flow/eco_slew.tcl``, 2dd0bb0) replaces the one of e8ab8c3,
which had moved the driver to the centre of its loads and routed its two nets
among the routed ones. That detailed route never finished, in two forms:

* with the other wires in place and fresh guides for every net, the router's
  track assignment made as many wires as the flow's first route (600,295
  vertical), that is, it took up every net again on top of the old wires:
  1,983,603 violations at 30% of its first round, 45 GB resident, stopped by
  hand (a copy beside the sign-off run had been killed for memory at 38 GB);
* with the guides of every unchanged net cleared (442 guides left), track
  assignment made 364 wires, but the router stopped with DRT-1231 at 20% of
  its first round on ``u_keystream.mask[2][26]$_DFFE_PP_/SE``, a scan-enable
  pin of an untouched net 50 um from the moved cell, at 39 GB.

The round now moves each driver toward the centre of its loads by the
fraction of the way (0.25, 0.5, 0.75 or 1) that gives the lowest worst slew
over the pins of its input and output nets, each tried on an incremental
global route from the database's own guides in the FF session, takes off
every signal wire, keeps the guides and writes the variant's
``5_1_grt.odb``; the flow's detailed route, filler and fill steps route it in
full. ``make eco`` runs it first, so that the threshold and clock rounds see
the final wires.

On run 1's database, in the session of the round (log ``5_5_eco_slew``):

.. code-block:: text

   eco: routed database, extracted parasitics, 14 slew and 0 capacitance misses
   eco slew: load_slew30550 at 323460 78300, worst slew on its nets 245.4 ps on the global route
   eco slew: load_slew30550 at 328860 79380, 0.25 of the way to the centre of the 80 loads of net30549: worst 114.4 ps
   eco slew: load_slew30550 at 334260 78840, 0.50 of the way to the centre of the 80 loads of net30549: worst 115.4 ps
   eco slew: load_slew30550 at 339984 79920, 0.75 of the way to the centre of the 80 loads of net30549: worst 122.8 ps
   eco slew: load_slew30550 at 345168 79380, 1.00 of the way to the centre of the 80 loads of net30549: worst 124.9 ps
   eco slew: load_slew30550 placed at 328860 79380 (0.25 of the way), worst slew on its nets 114.4 ps on the global route
   eco slew: wires of 120205 signal nets taken off; the detailed route step routes them from their guides

The first figure is of the net's old guide, the others of its new ones: most
of the gain is the new global route of the net, not the 5.4 um move. A probe
without the SDC loaded, on the same database, read 245 ps in place, 118.6 ps
on the gates' net at the centre but 231 ps on the input net there (207 in
place), which is why the round does not go the whole way by default.

Layout and sign-off
-------------------

``make signoff-routed`` on a checkout of 2dd0bb0, in the build folder of the
layout of d4f1d11 (its base variant untouched), with the thread counts that
the Makefile pins, and nothing else on the machine during the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - slew round, FF session
     - 5 min 30 s
     - 14 pins over at FF on the extracted database; driver moved 5.4 um,
       a quarter of the way; 120,205 signal wires taken off
   * - detailed route (twelve threads)
     - 56 min 27 s
     - 33,961 violations after the first round, then 4,620, 2,904, 88, 5, 5
       and 0 (run 1: 33,659 to 0 in eight rounds); peak 49.0 GB resident
   * - filler and fill
     - about 30 s
     -
   * - threshold rounds
     - 16 min
     - before them setup -22.17 ps at SS with 36 paths under zero, hold
       +1.62 ps; 27 swaps, none in the second round
   * - clock rounds
     - 15 min
     - none in the two-corner session; three in the sessions of one corner
       (mode ``shift`` at FF had two hold endpoints 3.78 ps short of the
       1 ps margin before them)
   * - final report and GDS
     - 10 min
     -
   * - sign-off run (``--record``, eight jobs)
     - 81 min (last check ``routing`` at 4,858 s)
     - **SIGNOFF PASS**, 27 checks pass, the rest not applicable
   * - project scripts
     - 9 min
     - every one passes

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2718 s
   PASS  electrical   13 of 13 items passed, 1742 s
   PASS  slack        36 of 36 items passed, 1748 s
   PASS  clocks       16 of 16 items passed, 3830 s
   PASS  drc          3 of 3 items passed, 4584 s
   PASS  gatesim      24 of 24 items passed, 4757 s
   PASS  routing      6 of 6 items passed, 4858 s
   SIGNOFF PASS nilgai_cse: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in that checkout, which has no lock folder beside
it to compare with; in the project's own checkout ``signoff run --only
lock,design`` passes both.

Slack by corner, from the sign-off run's figures:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``func``
     - +0.215 / +143.6 / +204.1
     - +11.0 / +7.41 / +3.10
   * - ``shift``
     - +484.8 / +607.9 / +676.7
     - +11.0 / +6.82 / +1.14

The worst setup path at SS runs from ``u_node_cache.word_q[12]`` to the
write data of node bank 1; the worst hold at FF in ``shift`` is ``scan_in[0]``
into ``u_node_cache.wb_words[1][36]/SI``, and in ``func`` a north-port pin
register into the staging SRAM's write data. Both margins are thin: the
threshold and clock rounds stop at zero and at 1 ps.

``electrical`` passes with no pin over at any corner: the worst slew is
278 ps at SS (``place26860/A``) and 273.6 ps at FF on
``clock_gate_split_1344/SE``, against 320 (run 1: 327.6 ps at FF on the net
that the round moved). ``rtl`` passes 7 of 7 with ``u_regs.root_high`` under
``[[retimed]]``: 21,139 of 21,250 registers' next states proved, the other
111 (the MAC multiplier's ``full_q`` bits) resting on 64 random runs of
20,000 cycles. ``clocks``: 52.2 ps of clock-pin slew at TT against 60, port
registers within 19.7 ps of the mean at FF and 25.8 ps in ``shift``. Other
figures: IR drop 1.59% (11.1 mV, VSS), power 89.88 mW on the bench workload
at TT (62.9 mW in the SRAMs, typical-only views), 104,182 synthesized and
118,646 placed cells, cell area 18,149.5 um2, router and deck violations 0.
The project's scripts pass: scan shift through 16 chains (8 x 1,398,
7 x 1,397, 145 on ``hclk``), clock report, ``check-x``, utilization 46.5%,
SLVT 1.4%, floorplan, and MAC-region congestion at or under 90%.

.. figure:: slew_round_routed.png

   The database after this ECO stage: node SRAMs at the west end, staging
   and MAC-buffer SRAMs at the east end, the GF(2^64) multiplier (orange)
   and the AES round units (green). Placement differs from run 1 by one
   buffer.

How ``make signoff`` reproduces it
----------------------------------

``make signoff`` on a clean checkout runs the flow to the routed and filled
database (run 1's stages, whose flow files 2dd0bb0 leaves unchanged) and then
``make signoff-routed``, which is what ran here. The flow's stages were not
run again for this record, so that a fresh ``make signoff`` gives the same
database rests on the flow being repeatable at pinned thread counts, as the
earlier passes found it, and is not shown by this run.

What is not closed
------------------

* ``make check-x-netlist`` fails with the first ``clk`` edge 0.44 to 0.83 ns
  late (record "Trees below the hclk gates and the slave's reset"); not
  changed here.
* Setup at SS (+0.215 ps) and hold at FF in ``shift`` (+1.14 ps) have almost
  no margin.
* The round's detailed route needs the whole machine: 49.0 GB resident on
  twelve threads, against 47 GB of memory, with swap.
