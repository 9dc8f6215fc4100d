Design review
=============

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and budgets. A second
reading of the plan against the requirements added six cases, and the Rumur
models of the ordering protocol added the rules that the plan lacked. Each row
gives the failing case, its severity, the fix that the design carries and the
test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``), and unit benches by their file in ``tests/unit``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A staging entry freed when its last ciphertext beat issues lets a
       restore in the next 8 to 15 cycles read the old tag from memory. A
       staging hit held by ``l2_rr_ready`` low keeps reading an entry that a
       new save has taken.
     - high
     - An entry is released only when ``fb_wr`` has accepted its last beat,
       its tag is in the save bank and no hit reads it. A restore looks up its
       tag in the save bank, then the restore bank, then memory.
     - bench ``hits`` (restores 1 to 20 cycles after the save, a hit held by
       ``l2_rr_ready`` low while 80 saves churn staging)
   * - R2
     - A context idle with dirty nodes still cached returns a stale root, and a
       key written word by word can be half old and half new.
     - high
     - Per-context flush, shadow registers with a commit that is refused with
       ERROR unless the contexts concerned are idle and flushed, and root reads
       only for a flushed context.
     - bench ``registers`` (flush, commits accepted and refused, root read
       before and after flush, key change between contexts)
   * - R3
     - A victim leaf that stays valid while its writeback waits can take an
       increment that the writeback does not carry, and a freed way lets a fill
       pass the queued write.
     - high
     - The victim moves at once to a two-entry writeback buffer, and a lookup
       that matches it waits until its last beat is accepted.
     - Rumur pipeline model (P4); bench ``evict``; unit bench
       ``cse_node_cache_tb``
   * - R4
     - A restore line that waits for a hash lane busy with save tags and node
       MACs leaves its last beat about 37 cycles after arrival.
     - high
     - Lane R carries only restore lines, and ``fb_rd_ready`` admits a restore
       line only when lane R can start it within 4 cycles.
     - bench ``workload`` (concurrent phase, ``restore_last_cycles``) and
       ``latency``
   * - R5
     - With the set index taken from low address bits, the first nodes of
       levels 1 to 6 of a fresh context share set 0 and evict their own
       parents.
     - high
     - Leaves index by their low bits, interior nodes by level, low bits and
       context, so one path puts at most one interior node and one leaf in a
       set.
     - bench ``fresh`` (first save and restore at line 0, two contexts sharing
       the sets of levels 1 to 5)
   * - R6
     - After a core reset with reads outstanding, old returns are taken as
       answers to new reads.
     - high
     - A generation bit in ``fb_rq_tag`` changes at every core reset, and
       returns of the old generation are dropped.
     - bench ``core_reset`` (reset at read latency 1500, first-cycle traffic)
   * - R7
     - A node that fails verification either blocks staging forever or, if
       installed, has its forged counters re-authenticated by later
       writebacks.
     - high
     - The node is not installed, the context enters the failed state, its
       staged lines are dropped and its restores return with the error set
       until a root commit.
     - bench ``tamper`` (leaf failing during a save stream while two other
       contexts run)
   * - R8
     - Valid and dirty bits in SRAM come out of reset as garbage, and scan
       shift writes random words into the macros.
     - high
     - Valid, dirty, child-count and LRU state are flops under reset, and the
       SRAM wrappers hold chip and write enables off while ``scan_en`` is high.
     - every bench run starts from random state; ``make check-x`` (Icarus,
       no control output unknown after reset); signoff ``gatesim`` and the
       scan shift simulation on the final database of the first full pass,
       both pass
   * - R9
     - Single M9 feed points 50 um apart give about 3.9% drop over the node
       cache zone.
     - high
     - Bumps in two rows at a 50 um pitch, modelled as points on every M9 strap
       under a 16 um pad, with M8 and M9 straps over the macros at least as
       dense as over logic.
     - signoff ``ir`` on the routed design of the first full pass: 1.25%
       (8.7 mV), pass (``runs/first_full_pass.rst``); on the sixth pass,
       1.55% (10.8 mV) on ``VSS`` and 1.05% on ``VDD``, pass
       (``runs/sixth_pass.rst``)
   * - R10
     - The keystream buffer and the hold, scan and tree cells make the placed
       count about 58,600 at two round units.
     - medium
     - ``N_ROUND_UNITS`` is set by the sizing rule from the measured placed
       count, and the throughput target follows it.
     - first synthesis and placement counts in ``runs/``

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - After a core reset, software loads a flushed image with its old key and
       root and saves again. The counters restart from the root, so keystream
       and tag masks repeat.
     - high
     - Saves need ``save_ok``, which only a zero root under a key slot
       committed since the context last had save permission gives. A nonzero
       root, a core reset or a failure leaves the context restore-only.
     - bench ``rekey``
   * - R12
     - The restore bank keeps a MAC line after the line is saved again, so a
       later restore compares new data with the old tag.
     - high
     - A fill of a MAC line that the save bank holds is marked stale and not
       installed, no fill starts while a write of that MAC line is queued, and
       flush invalidates the restore bank lines of the context.
     - bench ``hits`` (save, restore, save, restore of lines 0 to 7); Rumur
       messages model (M4, M5); unit bench ``cse_mac_buffer_tb``
   * - R13
     - If every staged line blocks the writeback of its ancestors, a set full
       of dirty level-1 nodes deadlocks against saves of leaves that need a
       way in that set.
     - high
     - A line blocks node writebacks only in its save window, from the cycle
       of its counter increment until its last ciphertext beat enters the
       write queue.
     - bench ``evict`` (set 9 with level-1 nodes 1, 9, 17, 25 and leaves 9,
       73, 137, 201); Rumur pipeline model (P1 to P3)
   * - R14
     - A save overtakes an outstanding restore of the same line whose read is
       held by ``fb_rq_ready``, and the restore decrypts the new line with the
       old counter.
     - high
     - A save's counter request waits while a restore of the same line is
       between its staging miss and holding its data and stored tag.
     - bench ``hits``; Rumur models (M2, P5)
   * - R15
     - A MAC line that returns after the data makes the last beat miss 24
       cycles, since the stored tag is not there to compare.
     - high
     - The data read is issued only once the counter, the stored tag and the
       keystream are held.
     - bench ``latency`` (random per-read latency, MAC line reads slower);
       Rumur messages model (M3)
   * - R16
     - A core reset in the middle of a line leaves the frame-buffer partition
       and the L2 slice counting beats of a line that the engine abandoned,
       and every later line is displaced.
     - high
     - Every line carries beat numbers, and a receiver drops an incomplete
       line when a beat 0 arrives and ignores beats that do not follow.
     - bench ``core_reset`` (reset after two ``fb_wr`` beats and after two
       ``l2_sw`` beats, neighbour models running through the reset)

Rules added by the ordering models
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - A save bank MAC line with only some new tags is written back while a
       fill of that MAC line is in flight. The fill returns the old tags and is
       installed, and a later restore is poisoned.
     - high
     - A fill is stale when the save bank holds its MAC line at its start, and
       no fill starts while the MAC line's write is queued.
     - bench ``hits`` (a fill of a MAC line that the save bank holds, its
       write held at ``fb_wr``); Rumur messages model (M5); unit bench
       ``cse_mac_buffer_tb``
   * - R18
     - A save window that opens only when the save unit sees the counter lets
       the engine start a writeback of the dirty leaf in between, and the node
       write passes the line's ciphertext.
     - high
     - The node cache covers the increment cycle and the following cycles
       itself, and starts no writeback until the window is visible.
     - Rumur pipeline model (P1); bench ``evict`` (a restore of context 6
       whose leaf takes the way of a leaf of context 4 just saved, 0 to 64
       cycles after the save)
   * - R19
     - A restore accepted in the cycle of a save's beat 3 could see the new
       line or the old one depending on the search timing.
     - medium
     - A restore searches staging at a fixed distance from its acceptance, and
       a later beat 3 is held at the port until the search is done.
     - Rumur messages model (M1); bench ``hits`` (a restore aimed at the
       cycles before, of and after a save's beat 3, with the restore unit
       idle and busy)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - The first synthesis gives 108,574 cells at two round units against the
       planned 52,000, mostly in the keystream buffer, staging, the node cache
       and the MAC buffer.
     - medium
     - ``N_ROUND_UNITS`` is 1 by the sizing rule. The planned size is
       corrected to the measured one (specification, section "Size"), and the
       save and restore line goals are 90 cycles each at one unit, met at 76
       and 90.
     - first synthesis and placement, ``runs/``
   * - R21
     - With the slot index of ``available`` in ``cse_keystream`` mutated, a
       save line dropped by its context's failure frees a keystream slot
       while one of its blocks is still in flight, and a waiting save of
       another context encrypts with the stale block.
     - high
     - None needed in the RTL. The mutant survived the bench, which never
       failed a context at that moment.
     - bench ``tamper``, last section: context 3 fails while its slot has a
       block in flight, and the save of context 2 that takes the slot is
       restored and checked
   * - R22
     - The restore lane's step compare in ``r_prepare`` of ``cse_mac``
       mutated: lane R starts an eleventh product in the cycle of its final
       reduction.
     - low
     - None. The tag is taken at the final reduction, and restore control
       starts the next line in lane R at least two cycles after the lane's
       done output, which clears the accumulator. No port of ``nilgai_cse``
       changes in any cycle, so the mutant is equivalent at the ports
       (specification, section "Formats"; interface manual, section
       "Restore").
     - surviving mutant, listed in the README
   * - R23
     - The node cache's save-window guard loaded in ``RESPOND`` instead of
       ``COUNTER_UPDATE``.
     - low
     - None. Every writeback that must wait (specification, section "Node
       cache", subsection "Writeback buffer") still waits, since
       ``save_window_busy`` is already high in the one cycle that the mutant
       opens. It delays a waiting node writeback by up to three cycles after a
       failed save request, and the interface manual (section "Ordering
       between requests") leaves the timing of writes of different lines
       free.
     - surviving mutant, listed in the README
   * - R24
     - The node cache's ``fail_event`` state compare stuck at 1, so the event
       lasts two core cycles.
     - low
     - None. ``IRQ_STATUS.fail`` is set on entry to the failed state as the
       interface manual requires (section "Registers", subsection "Failed
       state"). Only a write-1-to-clear carried out exactly one core cycle
       after the entry sees a difference, and the order of a register write
       against a failure within one core cycle is not defined, since the
       register access crossing varies by a cycle.
     - surviving mutant, listed in the README
   * - R25
     - Every unit registers the synchronized core reset locally (``rst_q``),
       and flat synthesis merged the fourteen equal registers into one. Its
       fan-out spans the strip: in the second pass after the threshold ECO it
       reached split clock gates' enables through five buffers and was the
       worst setup path (-71.8 ps at SS).
     - medium
     - ``flow/synth.tcl`` marks each unit's ``rst_q`` register to be kept
       (``SYNTH_KEEP_REGISTERS``), so each unit keeps its own; the RTL is
       unchanged.
     - synthesis log line ``keep: 14 registers rst_q`` (the script stops when
       the name matches no register); sign-off ``rtl`` and ``equiv`` on the
       netlist of the third pass (``runs/third_pass.rst``)
   * - R26
     - In the node cache, ``word_high`` chose the counter half ahead of the
       56-bit increment, so its fan-out buffers lay on the path into the node
       SRAMs' write data, ``rs_ctr_value`` and ``wb_parent`` (-67.9 ps at SS
       after the threshold ECO of the second pass, 129 of 300 failing
       endpoints).
     - medium
     - Both halves are incremented and ``word_high`` picks the result after
       the adders. The function is unchanged.
     - a SAT miter of the old and new expressions of ``word_counter_next``
       and ``word_next`` (proof found, and a version with the halves swapped
       fails it, ``runs/third_pass.rst``); the bench runs of ``make
       function``

Findings on the release 1.1 ECO
-------------------------------

The plan for the error counter of release 1.1 was reviewed the same way
before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 6 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The counter hung on the nearest leaf of the clock tree is likely the
       gated branch of the ``l2_rr`` return data bank, whose gate opens only
       when a beat loads. A clear written while no restore returns, or a core
       reset with ``l2_rr`` idle, then sees no clock edge, and
       ``ERROR_COUNT`` keeps its old or unknown count. The RTL bench passes,
       and only netlist runs show it. An ungated leaf instead leaves a 16-bit
       enabled bank without a gate.
     - high
     - The counter has its own clock gate, enabled by a counted transfer, the
       clear or the core reset, and fed from the ungated tree above the
       nearest leaf's own buffers (``eco/place.tcl``). It is the only cell
       added to the tree.
     - sign-off ``gatesim`` on the release 1.1 netlist from random starts:
       ``registers`` reads ``ERROR_COUNT`` first after the core reset with
       ``l2_rr`` idle, and clears it with ``l2_rr`` idle; ``[frozen]`` clock
       tree with the gate and the new registers as its listed exceptions.
       Both pass in the first whole sign-off run of release 1.1 (gatesim 24
       of 24, frozen 7 of 7), which failed on other checks, and again in the
       whole run on the database of ``make release11-route``, which gave
       SIGNOFF PASS (``runs/eco_error_count.rst``).
   * - E2
     - The chains are stitched by location and hold L or L+1 flops. Putting
       the new flops into the chain that passes them makes it 16 longer, and
       spreading them one per chain needs scan nets from every short chain to
       run across the AES and MAC rows of a routed database.
     - high
     - The new flops go into the chain that passes them, and flops then move
       between neighbouring chains where their bands meet, each reconnection
       joining flops that lie side by side, until the core-clock chains are
       within one flop again (``eco/scan.tcl``).
     - ``scripts/scan_shift.sh`` on the release 1.1 database: passes on the
       placed and stitched patch, 4 x 1,398 and 11 x 1,397 core-clock flops
       and 143 on ``hclk``; the longest new scan connection, 7.45 um.
       ``eco/scan_hold.tcl`` times the new links for hold before routing,
       and sign-off ``slack`` passes in shift mode once the counter's gate
       left its leaf; on the signed database the shift simulation passes
       through all 16 chains and shift-mode hold is +1.80 ps at FF
       (``runs/eco_error_count.rst``)
   * - E3
     - The final database is filled, and fillers are start cells, so an ECO
       that keeps every start cell in place finds no free site for the new
       cells.
     - medium
     - Fillers are taken out around each new cell's target, the new cells
       are legalized among locked start cells, and every removed filler that
       they leave clear goes back under its own name; only the fillers under
       a new cell stay removed, and the gaps are filled again
       (``eco/place.tcl``, ``eco/fill.tcl``).
     - ``[frozen]`` placement with the removed fillers as listed exceptions;
       sign-off ``placement`` and ``drc`` on the release 1.1 database.
       ``frozen`` and ``placement`` pass; ``drc`` failed on spacing markers
       between new and held wires, a fault of the routing step, not of the
       placement, and passes on the database of ``make release11-route``
       with its repair rounds, as do ``frozen`` and ``placement``
       (``runs/eco_error_count.rst``).
