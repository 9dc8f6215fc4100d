nilgai_cse specification
========================

nilgai_cse encrypts and authenticates the context images that a
confidential-computing GPU saves when it preempts a protected context, and
decrypts and verifies them on restore. One engine sits in each memory
partition, in a strip between the L2 slice (north) and the frame-buffer
partition (south). Data is encrypted with AES-256 in counter mode, each line
carries a 64-bit Carter-Wegman tag, and the line counters are protected by a
tree of counter nodes whose roots stay on chip.

The ports, registers and the outcome of requests that meet are given in the
interface manual. This document gives the formats, the counter tree, the units
and their pipeline, the memories, the clocks and resets, the floorplan and the
power grid.

Formats
-------

Bits are numbered from 0 at the least significant end. A line is 64 bytes in
four 128-bit beats, and beat b holds bytes 16b to 16b+15 with the lowest byte in
bits 7 to 0. For hashing, a line is eight 64-bit words, and word w is bits
64(w mod 2)+63 to 64(w mod 2) of beat w/2.

Counter block
~~~~~~~~~~~~~

The AES input is a 128-bit counter block:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:120
     - block index: 0 to 3 keystream for beats 0 to 3, 4 line MAC mask, 5 node MAC mask
   * - 119:112
     - context ID, zero-extended
   * - 111:56
     - address, zero-extended: the 34-bit line address for blocks 0 to 4, the
       21-bit node address for block 5
   * - 55:0
     - counter: the line counter for blocks 0 to 4, the parent counter for block 5

A 128-bit value V maps to the 16 bytes of an AES block (as FIPS-197 numbers
them) with byte 0 in bits 127 to 120 and byte 15 in bits 7 to 0, for the input
and for the output. Ciphertext beat b is plaintext beat b XOR the output of
block b, bit for bit.

The AES-256 key K has bytes 0 to 31 in bits 255 to 0, byte 0 in bits 255 to 248.

Hash
~~~~

The hash works in GF(2^64) with the polynomial x^64 + x^4 + x^3 + x + 1. Bit i of
a 64-bit word is the coefficient of x^i. With hash key H and message words m0 to
m9, the accumulator starts at zero and each step computes acc = (acc XOR m) * H.
The tag is the final accumulator XOR bits 127 to 64 of the mask block.

.. list-table:: Hash words
   :header-rows: 1

   * - tag
     - m0 to m7
     - m8
     - m9
     - mask block
   * - line tag
     - ciphertext words 0 to 7
     - line address, zero-extended
     - line counter, zero-extended
     - block index 4
   * - node MAC
     - counters 0 to 7, zero-extended
     - node address, zero-extended
     - parent counter, zero-extended
     - block index 5

Counter node
~~~~~~~~~~~~

A node holds eight 56-bit counters and a 64-bit node MAC, 512 bits in four
128-bit words. Word b (beat b in memory, bank b in the node SRAMs) is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 55:0
     - counter 2b
   * - 111:56
     - counter 2b+1
   * - 127:112
     - node MAC bits 16b+15 to 16b

Each counter lies within one word, so that an increment is a read, modify and
write of one word.

MAC line
~~~~~~~~

A MAC line holds the tags of eight consecutive lines of a context. The tag of
line index i is word i mod 8 of MAC line i/8 (``line_index[20:3]``).

Counter tree
------------

The data region of a context holds 2^21 lines (128 MiB), selected by the region
of its context-table entry. A line's index is bits 20 to 0 of its address. The
tree has arity 8 and seven levels of nodes:

.. list-table::
   :header-rows: 1

   * - level
     - node index
     - counter slot used by a line or child
   * - 0 (leaf)
     - ``line_index[20:3]``, 18 bits
     - ``line_index[2:0]``
   * - L = 1 to 6
     - ``line_index[20:3L+3]``, 18-3L bits
     - ``line_index[3L+2:3L]``

The node address is ``{level[2:0], node_index[17:0]}`` with the index
zero-extended, 21 bits. The parent of node (L, i) is node (L+1, i/8), and
its counter there is slot i mod 8. The level-6 node has index 0, and its parent
counter is the context's root, a 56-bit value kept in flops.

A counter of zero means that its line or node was never written. A node whose
parent counter is zero is taken as all zeros without a memory read or check.
A restore of a line whose counter is zero returns with the error set.

Counters wrap modulo 2^56. At one save every 48 ns that takes over 100 years.

Set index
~~~~~~~~~

The node cache has 64 sets of four ways. A leaf (level 0) goes to set
``node_index[5:0]``. A node of level L from 1 to 6 goes to set
``{L[2:0], node_index[2:0] XOR ctx[2:0]}``. Interior nodes of one path therefore
lie in six different sets, and at most one leaf of the path can share a set
with one of them, so the paths of two contexts fit in four ways.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - north port
     - ``cse_l2_port``
     - pin registers, save beat alignment, restore request and return registers
   * - staging
     - ``cse_staging``
     - 64 save lines, plaintext in two 64x256 SRAMs, address match in flops
   * - save control
     - ``cse_save``
     - counter, keystream, ciphertext, tag and release of each staged line in order
   * - restore control
     - ``cse_restore``
     - six restore slots (eight at three round units), staging search, counter, stored tag, data read, forwarding
   * - node cache
     - ``cse_node_cache``
     - the tree engine, 256 nodes in four ways, roots, writeback buffer, flush, failed state
   * - MAC buffer
     - ``cse_mac_buffer``
     - save bank and restore bank of MAC lines, 32 lines each
   * - AES
     - ``cse_aes_sched``, ``cse_aes_round``
     - ``N_ROUND_UNITS`` round units and their scheduler (restore first, then node masks, then saves)
   * - keystream buffer
     - ``cse_keystream``
     - four line slots of four keystream blocks (six at two or three round units) and a line mask
   * - MAC engine
     - ``cse_mac``, ``cse_gf64_mul``
     - two Horner lanes on one two-stage GF(2^64) multiplier
   * - south port
     - ``cse_fb_port``
     - write queue, read tags with the generation bit, return routing
   * - registers
     - ``cse_ahb``, ``cse_sync``, ``cse_regs``
     - AHB-Lite slave, toggle handshake to the core clock, register file

``N_ROUND_UNITS`` in ``cse_pkg`` is 1. It was set from the first synthesis by
the rule that the placed count lies nearest 50,000 cells (``runs/``). A round
unit splits each AES-256 round into an S-box stage and a mix-columns and
key-expansion stage that work on two blocks in turn, so a round starts every
cycle and a block takes 29 cycles. A save line needs five blocks, so one unit
bounds a save line at about 75 cycles. On the workload with 100 cycles of
read latency, the save and restore line goals are 90 cycles at one round unit,
48 at two and 32 at three.

Size
----

The plan estimated about 50,000 placed cells from its unit estimates (52,000
synthesized at two round units). The design synthesizes to 101,250 cells at
one round unit (first full pass, ``runs/first_full_pass.rst``), and the planned
size is corrected to that figure. The excess lies in storage that the plan gives
as flops, with the read multiplexers and match logic around them. The table
gives each unit's share from a synthesis that keeps every unit as a module
(``runs/unit_sizes.rst``, an estimate, since the flat synthesis optimizes
across units).

.. include:: ../runs/unit_sizes.inc

The GF(2^64) multiplier keeps product and reduction apart, as bit-parallel
polynomial-basis multipliers with pentanomial reduction do ("An efficient
multiplier design based on the Chinese remainder theorem", sections 1 and 2).
The first stage forms the 127-bit carry-less product from nine 16x16 products
by two levels of Karatsuba splitting, and the second reduces it modulo
x^64 + x^4 + x^3 + x + 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - organisation
   * - counter-node data
     - ``fakeram_256x128``
     - 4
     - address {set, way}, bank b holds node word b
   * - node tags
     - ``fakeram7_256x32``
     - 1
     - address {set, way}, tag, level, context and parent way
   * - MAC lines
     - ``fakeram_256x64``
     - 2
     - save bank and restore bank, address {entry, word}
   * - staging
     - ``fakeram7_64x256``
     - 2
     - address entry, beats 0 and 1 in the low bank, 2 and 3 in the high bank

The macros have no write mask and a single port, so two beats are assembled in
flops before a staging write, and a counter update reads and writes one node
word. Every macro sits behind a wrapper (``cse_sram_*``) that holds chip and
write enables off while ``scan_en`` is high. The macros have only a typical
timing view, so their arcs carry a 10% derate. Valid, dirty, children and LRU
state lives in flops under reset, never in SRAM.

Clocks, resets and test
-----------------------

``clk`` and ``hclk`` are asynchronous. Register accesses cross between them by
a toggle handshake with held address and data (section "Register access
crossing"). Every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. Each reset passes a two-flop synchronizer in its domain and
is registered once more in each unit, except in the AHB slave (section
"Register access crossing"). The reset lengths and their effects are
given in the interface manual.

Mode ``func`` holds ``scan_en`` at 0 and runs ``clk`` at 941 ps and ``hclk`` at
2.5 ns. Mode ``shift`` holds ``scan_en`` at 1 and runs both at 10 ns. Full scan
has 16 chains, stitched by location after placement, with flops swapped to
``SDFH`` after the floorplan. Clock gates are ``ICGx1`` cells that synthesis
puts on every register bank of 8 bits or more with an enable.

South port
----------

The south port (``cse_fb_port``) holds the registers at the ``fb_*`` pins. It
merges the line writes of three units into one write queue and the read
requests of three units into one request queue, and routes read returns by
their tag.

Writes
~~~~~~

.. list-table::
   :header-rows: 1

   * - source
     - unit
     - space
     - ``fb_wr_mask``
   * - save data line
     - ``cse_save``
     - 0
     - 3 on every beat
   * - MAC line
     - ``cse_mac_buffer``
     - 1
     - the tags present in the save bank, two bits a beat
   * - counter node
     - ``cse_node_cache``
     - 2
     - 3 on every beat

A source is granted the queue when no line is open, round robin among the
sources whose valid is high, and keeps it until its beat 3 has entered. The
beats of one line are therefore contiguous on ``fb_wr``, and a grant costs one
cycle between lines. The queue is the pin register and one skid register
behind it. Beats leave in the order in which they entered, so a data line that
enters before a node writeback is written before it.

One cycle after the beat 3 of a line has been accepted at the pins, the port
pulses the done output of the line's source (``sd_wr_done``, ``mb_wr_done``,
``nd_wr_done``). A read that is accepted at the pins after the pulse returns
the written data, by the read-after-write rule of the frame-buffer partition.
Every unit that frees a copy of a line once it has been written (a staging
entry, a save-bank MAC line, a writeback buffer entry) waits for this pulse, so
that a read issued after the copy is gone cannot overtake the write.

Reads
~~~~~

Read requests are taken one a cycle, round robin among restore data reads,
MAC-line fills and node fills. The tag carries the generation, the kind and an
identifier:

.. list-table::
   :header-rows: 1

   * - ``fb_rq_tag`` bits
     - field
   * - 5
     - generation
   * - 4:3
     - kind: 0 restore data, 1 MAC-line fill, 2 node fill
   * - 2:0
     - restore slot for kind 0, zero otherwise

The generation bit is a flop that is inverted once when the unit enters
reset and is never cleared. Its value after power-up is arbitrary. A return
whose generation differs from the current one is accepted and dropped. Two core
resets within one read latency restore the old generation, so returns from
before the first of them are then taken as current. The engine relies on core
resets being further apart than the longest read latency of the partition.

The pin registers capture ``fb_rd_valid``, the tag, the beat and the data in
every cycle. A beat is taken when it was valid while ``fb_rd_ready`` was high.
``fb_rd_ready`` is the restore unit's ``rs_rd_ready`` delayed by one cycle,
because only restore beats can be refused: MAC-line and node fills always have
room for their one outstanding line. A taken beat is delivered one cycle later
on ``rs_rd``, ``mb_rd`` or ``nd_rd`` by its kind, and these outputs have no
ready. ``rs_rd_ready`` high in cycle t therefore admits a restore beat that
reaches ``rs_rd`` in cycle t+2.

Beat alignment follows the rule of the interface manual. A beat 0 opens a
line and drops any line still open. A beat whose number and tag are those
expected continues the open line, and beat 3 closes it. Any other beat is
dropped and closes the open line. Beats of a dropped line that were already
delivered are not withdrawn: its destination receives no further beats, which
can only happen when the partition breaks the contiguity of a line.

Reset and pin registers
~~~~~~~~~~~~~~~~~~~~~~~

``fb_wr_valid``, ``fb_rq_valid`` and ``fb_rd_ready`` fall in the first cycle in
which the unit's reset input is high and stay low until its registered reset
has fallen, so that no beat is sent or taken while the logic behind it is in
reset. An open line on ``fb_wr`` is abandoned by the reset, and the partition
drops it by the beat alignment rule.

Every pin register is loaded from a register or from the queue, with no logic
between an input pin and its capture register. The exceptions are
``fb_wr_ready`` and ``fb_rq_ready``, which also drive the load enable of their
own pin register, because a sender must present its next beat in the cycle
after a transfer.

MAC buffer
----------

The MAC buffer (``cse_mac_buffer``) holds the tags of saved lines until their
MAC lines are written, and the MAC lines that restores read from memory. Each
of its two banks is one 256x64 SRAM holding 32 MAC lines, and tag w of entry e
is at address ``{e[4:0], w[2:0]}``. The SRAM words are read only where a valid
bit in flops says that they hold a tag.

.. list-table:: Directory, in flops, per entry
   :header-rows: 1

   * - bank
     - fields
   * - save
     - valid, writeback requested, context (3 bits), MAC-line index
       ``line_index[20:3]`` (18 bits), one valid bit per tag (8 bits)
   * - restore
     - valid, context, MAC-line index

A MAC line is valid in at most one bank. The save bank holds the newest tags,
so a line that is present there is never also kept as a memory copy in the
restore bank.

Tags from saves
~~~~~~~~~~~~~~~

A tag goes into the entry of its MAC line, and a tag already present for the
same line index is overwritten. A MAC line with no entry takes the entry under
the allocation pointer, which steps through the 32 entries in turn. When that
entry is still occupied it is the oldest; it is written back first, and the tag
waits. ``tg_ready`` is high in the cycle in which the tag is written into the
bank, so a completed transfer on ``tg`` means that the tag is in the save bank,
which is the condition that ``cse_save`` needs to release a staging entry.

Entering the save bank, a tag invalidates the restore-bank copy of its MAC
line and marks a fill of that line in flight as stale.

A save-bank line is written to memory (space 1) when all eight tags are
present, when the allocation pointer needs its entry, and on a drain. The write
carries all four beats, and ``fb_wr_mask`` enables only the tags that are
present. One line is written at a time. The entry keeps serving lookups until
``mb_wr_done`` reports that its beat 3 has been accepted, and is freed then. A
tag for a line that is being written waits until the entry is freed and then
takes a new entry.

Lookups
~~~~~~~

A lookup returns the stored tag of a line. One lookup is outstanding at a
time, and ``lk_done`` pulses with ``lk_tag``. The save bank is searched first
and is used when it holds the tag itself. The restore bank is searched next.
Otherwise the MAC line is read from memory: its four beats are collected in a
fill register, the lookup completes from that register, and the line is then
written into the restore bank at the restore pointer, which steps through the
entries in turn and overwrites clean copies.

A fill is stale when the save bank held its MAC line as it started, or when a
tag of the line entered the save bank, or a drain or drop of its context
came, while it was in flight. A stale fill still answers its lookup, because
the save unit does not let the tag of a line enter while a restore of the same
line waits for its tag, so the word that the lookup reads is current. It is
not installed. A lookup that misses while a fill of another line is still in
flight or not yet installed waits until that fill is finished.

No fill of a MAC line is issued while the save bank's write of that line is in
the write queue, and the lookup is tried again once ``mb_wr_done`` has freed
the entry. A fill read can then never be accepted ahead of a queued write of
its line. A line written back from the save bank has no restore-bank copy,
because a fill that started while the save bank held the line, or during which
a tag of it entered, is not installed.

Drain and drop
~~~~~~~~~~~~~~

A drain of a context (for a flush) requests the writeback of every save-bank
line of the context and invalidates its restore-bank lines, and ``drain_done``
pulses once no save-bank line of the context is left and no fill of it is in
flight. A drop (after a verification failure) invalidates the save-bank and
restore-bank lines of the context without writing them, except a line whose
write has already started, which is finished. ``drop_done`` pulses under the
same condition as ``drain_done``. The requester holds ``drain_valid`` or
``drop_valid`` until the pulse.

Controller and cycle costs
~~~~~~~~~~~~~~~~~~~~~~~~~~

One controller serves one operation at a time, in this order of priority:
installing a completed fill, starting a writeback, and then tags and lookups
in turn. A tag or lookup spends one cycle to compare its MAC line with the 64
directory entries (registered), and one cycle to act. A tag therefore takes
three cycles, and a lookup that hits takes five cycles from acceptance to
``lk_done``. A writeback takes four cycles a beat (two SRAM reads, a capture
and the transfer) plus any wait for the write queue. An install takes eight
cycles. An operation that must wait (a tag whose entry is being written or
whose new entry is still occupied, a lookup behind another fill) gives the
controller back and is tried again, so a writeback or install that it waits
for always proceeds.

Register access crossing
------------------------

The register block spans both clocks. ``cse_ahb`` is the AHB-Lite slave on
``hclk``, ``cse_regs`` holds the registers on ``clk``, and ``cse_sync`` carries
one access at a time between them with a request and acknowledge toggle
handshake. Every control signal from the other domain is first sampled in a
``cse_sync_cell``, two flops without reset. The buses are qualified: they are
loaded in the cycle in which their toggle changes and are captured on the far
side only after the toggle has been seen there.

.. list-table:: Signals between the domains
   :header-rows: 1

   * - signal
     - from
     - kind
     - meaning
   * - ``request``
     - fabric
     - toggle, two synchronizer flops and one more flop
     - changes once for each access
   * - ``hold``
     - fabric
     - level, two synchronizer flops
     - the fabric domain has been reset and the link is not yet up
   * - ``ack``
     - core
     - toggle, two synchronizer flops
     - equals ``request`` when the access is answered
   * - ``echo``
     - core
     - level, two synchronizer flops
     - the core has seen ``hold`` and is idle
   * - ``irq``
     - core
     - level, two synchronizer flops
     - OR of the enabled ``IRQ_STATUS`` bits
   * - held write, address and write data
     - fabric
     - qualified by ``request``
     - the access
   * - answer error and read data
     - core
     - qualified by ``ack``
     - the answer

Normal access
~~~~~~~~~~~~~

An access passes these steps:

1. The address phase is taken at an ``hclk`` edge. A size other than 32 bits is
   answered with the two-cycle ERROR response at once. Otherwise
   ``ahb_hreadyout`` is low from the first data-phase cycle on.
2. At the next ``hclk`` edge the write data is taken from the bus, the held
   registers are loaded, and ``request`` toggles. A new access is issued only
   when ``request`` equals the synchronized ``ack``, that is, when the previous
   one has been answered.
3. The core sees the toggle after three flops, copies the held registers into
   its access registers and starts the access. The held registers have then
   been stable for at least two ``clk`` cycles.
4. ``cse_regs`` decodes the address in one cycle and carries out the access in
   the next: the write, the checks of a command and the read. Its answer is
   registered, two cycles after the start.
5. The core loads the answer registers and toggles ``ack`` at the same edge.
6. The fabric sees ``ack`` after two flops and captures the answer, which has
   been stable for at least one ``hclk`` cycle by then. At the next edge
   ``ahb_hreadyout`` rises with OKAY, or ``ahb_hresp`` rises for the first
   cycle of an ERROR response.

The held registers change only when ``request`` toggles, and the answer
registers only when the core answers a new request, so neither bus moves while
the far side may sample it. At nominal periods a read or a write takes 7 or 8
wait states, depending on the phase of the clocks, and up to one more for each
synchronizer of ``request`` and ``ack`` that resolves a cycle late. The unit
testbench measures 7 for both, and 8 with late synchronizers. The paths from the held and
answer registers to their capture registers are bounded by the crossing delay
limit of the constraints.

The interrupt is the OR of the enabled status bits, registered in ``cse_regs``,
synchronized into ``hclk`` and registered once more to drive ``ahb_irq``.

Resets
~~~~~~

A reset of one domain alone must leave no toggle changed that the other side
could take as a new access or a new answer, must answer or drop the access in
flight exactly once, and must leave the held and answer registers alone while
the other side may capture them. Two mechanisms cover the two domains.

While the core logic is in reset, the core side answers instead of resetting
its toggle. In every cycle ``ack`` takes the value of ``request``, and when the
two differ the answer registers are loaded with an error at the same edge. A
request that reaches the core during its reset is therefore answered with
ERROR, one that reaches it after the reset is carried out, and neither is lost
or carried out twice. No flop of the handshake returns to a constant at a core
reset, so the fabric domain does not need to see that reset.

The AHB slave takes its reset from the synchronizer with no register of its
own, so that a 10 ns fabric reset reaches it at the third ``hclk`` edge, or at
the fourth when the synchronizer's first stage resolves a cycle late, while
``hresetn`` is still low. The slave leaves reset at the third edge after
``hresetn`` rises (the fourth when late), but a master may start a transfer at
the first edge. While the synchronized reset is high, the slave therefore
still takes an address phase. It drives ``ahb_hreadyout`` low and holds the
transfer in the state ``HOLD`` until it has left reset, and the transfer then
waits for the link like any other. The reset keeps ``HOLD`` only in the two
edges after its address phase (one, and one more for a synchronizer that
resolves a cycle late), and ``ERROR`` only in the edge after it was entered on
a size error, or on an error answer while the synchronized reset was low, so
that the response ends. Every other state, a power-up state included, returns
to ``IDLE`` with ``ahb_hreadyout`` high and ``ahb_hresp`` low. An ERROR
response to an error answer that starts at an edge at which the synchronized
reset is already high therefore ends with OKAY in its second cycle. A master
drives ``ahb_htrans`` IDLE while ``hresetn`` is low (AMBA AHB-Lite
specification, section "Reset"), so no address phase is taken during the
reset itself. The flops that keep the two states (``taken_q``, ``error_q``)
are therefore low at the first edge at which the reset reaches the slave.

A fabric reset clears ``request``, which the core would take as a new access.
In the first cycle of the fabric reset ``hold`` is set, and ``request`` clears
one cycle later. Because ``hold`` passes two flops and ``request`` three, the
core always sees ``hold`` no later than the cleared toggle, even when one of
the synchronizers resolves a cycle late. While the core sees ``hold`` it starts
no access, drops the wait for an access in progress (the register operation
itself completes in ``cse_regs``), and lets ``ack`` follow ``request`` without
an answer. Once it is idle with ``ack`` equal to ``request`` it raises
``echo``. The fabric keeps ``hold`` until it has left reset and sees ``echo``,
then clears it. The core then drops ``echo``, and the fabric issues a request
only after it sees ``echo`` low. Each step waits for the previous one to be
observed on the far side. From a known state, every ``ack`` change of an old
access has therefore arrived before the link is up, whatever the synchronizer
latencies and the length of the reset.

In the table below the reset arrives when the fabric logic enters reset, at
the third ``hclk`` edge after ``hresetn`` falls. ``hold`` rises one edge later
and ``request`` clears one edge after that.

.. list-table:: A fabric reset during an access
   :header-rows: 1

   * - the reset arrives
     - outcome
   * - before the address phase is taken, or before ``request`` toggles
     - Nothing crosses. The held registers keep the last access.
   * - at the edge at which ``request`` toggles
     - The core sees either the toggle first and carries out the access, or
       ``hold`` first and never carries it out. The access is done at most once.
   * - after ``request`` toggled and before the core sees it
     - The toggle leads ``hold`` by at least two ``hclk`` cycles, so the core
       carries out the access with the write data that the bus held in its data
       phase.
   * - while the core carries out the access
     - The access completes in ``cse_regs`` and its answer is discarded.
   * - after ``ack`` toggled
     - The answer is discarded. ``ack`` settles before ``echo`` rises.
   * - in the last data-phase cycle
     - The transfer has ended on the bus.

.. list-table:: A core reset during an access
   :header-rows: 1

   * - the reset arrives
     - outcome
   * - before the request reaches the core
     - The request is answered with ERROR if it arrives while the core is in
       reset, and carried out if it arrives after.
   * - while ``cse_regs`` carries out the access
     - The access is answered with ERROR. A register it wrote is cleared by the
       reset.
   * - after ``ack`` toggled
     - The answer registers are not touched, and the transfer ends with the
       answer given.
   * - later transfers, while the core is in reset
     - Each waits for the core and ends with ERROR.

When both resets overlap, ``hold`` takes priority on the core side, and the
link comes up as after a fabric reset alone. After a core reset no link
handshake is needed.

The minimum reset length of 10 ns must also cover the round trip of the link.
No flop of the handshake returns to a constant at a core reset, and at a fabric
reset only ``hold``, ``request``, ``waiting`` and ``fabric_done`` do. At
power-up ``request``, ``ack``, ``echo`` and their synchronizers start unknown,
and ``request`` becomes known when it clears at the fifth ``hclk`` edge after
``hresetn`` falls. For a reset of exactly 10 ns that is the first edge after the release.
The cleared value reaches ``request_q`` after three ``clk`` edges (four with a
late synchronizer), and ``ack`` follows it at the next edge, so both are known
and equal within five ``clk`` cycles (4.7 ns) of that edge. The fabric logic
leaves reset after the third edge after the release and can clear ``hold`` at
the fourth, 7.5 ns after the edge at which ``request`` cleared, even on an
``echo_seen`` that still holds its power-up value. The core sees ``hold`` fall
two ``clk`` edges later at the earliest, so ``request_q`` and ``ack`` have been
settled for at least 3.7 ns before the core may start an access. The same
count applies to a fabric reset alone, whose ``echo`` is known and low. A
longer reset only adds margin.

The first transfer after a 10 ns fabric reset, with its address phase at the
first ``hclk`` edge after ``hresetn`` rises, takes up to 13 wait states in all,
and up to 19 with late synchronizers in the unit testbench. The transfer is
held for the two edges of the reset release (three when late) and then for the
link.

The unit testbench ``tests/unit/cse_regs_path_tb.sv`` runs both clocks at
their nominal periods with an unrelated phase and cuts a register write with
each reset at offsets over the whole transfer, followed by an access in the
first cycle after the slave leaves reset. After a 10 ns fabric reset released
50 to 250 ps after a rising ``hclk`` edge, it also gives a write and a read
with the address phase at the first, second and third ``hclk`` edge after
``hresetn`` rises, and after both resets together for 10 ns and for 100 ns,
from a start with the slave in ``HOLD`` or ``ERROR``, ``ahb_hresp`` high and
``ahb_hreadyout`` high or low, a write at those edges that is then read back.
The same follows a power-up with the reset synchronizer released, where the
slave runs on from ``HOLD`` before the reset reaches it. With the late
stand-in, the bench fails unless at least one of these resets, from ``HOLD``
with ``ahb_hreadyout`` high and with the write at the first edge, reached the
slave a cycle late.
It checks that no access reaches ``cse_regs`` twice or without a transfer,
that every later transfer is carried out once, and the register functions
above. ``tests/unit/run_regs.sh`` runs it with the
synchronizers of the RTL and with a stand-in whose first stage resolves one
cycle late at random.

Node cache
----------

The node cache (``cse_node_cache``) is the tree engine. It keeps counter nodes
of all contexts in 64 sets of four ways, the eight roots, and the failed and
flushed state of each context. It serves one operation at a time: a counter
increment for a save, a counter read for a restore, one step of a flush, or
the cleanup after a failed verification. A separate writeback unit inside it
finishes evicted nodes in a two-entry writeback buffer while the engine goes on.

Tables
~~~~~~

Way w of set s is way number ``{s[5:0], w[1:0]}``. Its node is word b of
address ``{s, w}`` in node bank b, in the node word format of the section
"Counter node", and its tag is the word at the same address in the tag SRAM.

.. list-table:: Tag word
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - node index
   * - 20:18
     - context
   * - 23:21
     - level
   * - 25:24
     - way of the parent node (0 for level 6)
   * - 31:26
     - zero

The parent of a cached node is always cached (the cache is inclusive), and a
node does not move between ways while it is cached, so the parent is found
from the set index of the parent and the way in the tag, with no search.

.. list-table:: State in flops
   :header-rows: 1

   * - state
     - size
     - meaning
   * - valid
     - 1 bit per way
     - the way holds a node; SRAM words of an invalid way are never used
   * - dirty
     - 1 bit per way
     - the node differs from memory
   * - children
     - 4 bits per way
     - number of cached children, 0 to 8
   * - pseudo-LRU
     - 3 bits per set
     - tree of the four ways
   * - roots
     - 56 bits per context
     - parent counter of the level-6 node
   * - failed, flushed
     - 1 bit per context
     - as in the interface manual
   * - last leaf
     - context, leaf index, way number, valid
     - the leaf of the previous operation, cleared by every eviction or invalidation
   * - writeback buffer
     - two entries
     - context, level, index, eight counters, new parent counter, node MAC, state
   * - fill register
     - four beats
     - the node being filled, as read from memory, or zeros

The valid, dirty, children and pseudo-LRU bits of a set form one 27-bit
register. Bits 26:24 hold the pseudo-LRU tree, and bits 6w+5:6w hold way w:
the children count in the upper four bits, then dirty, then valid in bit 6w.
The engine reads one set register and writes it back modified at most once a
cycle. An eviction or an install that also changes the
parent's children count therefore takes a second cycle for the parent's set.

Valid, dirty, children, pseudo-LRU, failed, last-leaf valid and the buffer
states are cleared by reset, and flushed is set. The roots are cleared.

Counter operations
~~~~~~~~~~~~~~~~~~

A request names a context and a line index. Requests come on two ports, one
for restores and one for saves, and are accepted one at a time with the restore
port first, so saves are served in the order of their requests. A request of a
failed context completes at once with ``*_ctr_fail``. Otherwise the engine
finds the line's leaf and completes the request from it: a restore reads the
counter, and a save increments it, marks the leaf dirty and returns the new
value.

When the leaf is the last leaf, it is used without a search. Otherwise the
engine searches the path from the leaf upwards for the lowest cached node. A
search of one node compares the node with the two writeback buffer entries and
reads the four tags of its set, one a cycle. When the node is in the writeback
buffer, the engine waits until its last beat has been accepted on ``fb_wr``
and starts the operation again, so that a node is never used from the cache
while an older copy is on its way to memory, and the node is read again from
memory afterwards. The buffer match comes before the zero parent counter is
looked at, so a node in the buffer is never taken as all zeros.

From the lowest cached node (or the root) the engine fills the missing nodes
downwards to the leaf, one level at a time:

1. It reads the parent counter of the node from the parent (or the root).
2. If the parent counter is nonzero, it issues the read of the node (space 2).
3. It chooses a way in the node's set, evicting a node when no way is free.
4. If the parent counter is zero, the node is all zeros and is taken without a
   read or check. Otherwise the engine waits for the four beats, requests the
   node mask (block index 5 under the parent counter) and the hash of the
   counters, node address and parent counter on the MAC unit's node port, and
   compares the result with the node MAC in the fetched words.
5. A node that passes is installed: its four words and its tag are written,
   valid is set, dirty and children are cleared, the parent's children count
   is increased, and flushed of the context is cleared.

Victim choice
~~~~~~~~~~~~~

The four tags of the set are read at the time of the choice. A way that holds
an ancestor of the node being filled is never chosen. The choice is, in this
order:

1. the first invalid way;
2. a way without cached children, taking the pseudo-LRU way first and then the
   following ways in order;
3. otherwise the way that this order gives among those with children, whose
   children are written back first.

The pseudo-LRU tree of a set is updated on a search hit and when a way is
chosen.

At most one ancestor of a node can lie in its set (the set index rule of the
section "Counter tree"), so at least three ways remain. A way with children is
emptied by descending from it: the engine looks for a cached child of the
current node by searching the eight children in turn, moves to it, and evicts
it when it has no cached children itself. After every such eviction it starts
again from the chosen way, until that way has no children and can be evicted
itself. The descent never enters the path of the node being filled, because the
chosen way is not an ancestor of it.

Eviction
~~~~~~~~

A clean node is invalidated, and the children count of its parent is
decreased. A dirty node needs a free writeback buffer entry, and the engine
waits for one. Its counters are read from the node banks into the entry, the
parent counter of the node is incremented (in the parent node, which becomes
dirty, or in the root for a level-6 node), and the new parent counter is kept
in the entry. The way is then invalidated. A saved line whose counter is in
the evicted node can no longer reach it in the cache, so every counter that the
entry will write is final.

Writeback buffer
~~~~~~~~~~~~~~~~

Each entry of the writeback buffer passes through these steps, independently
of the engine:

1. The node mask is requested with the new parent counter, and the node MAC is
   computed over the eight counters, the node address and the new parent
   counter.
2. The entry waits until ``save_window_busy`` is low and no save increment has
   been written in the last four cycles. Every line whose counter is in the
   node has then issued its ciphertext into the write queue. The save window of
   a line opens with its increment, and the save unit must raise
   ``save_window_busy`` no later than the third cycle after ``sv_ctr_done``;
   the four-cycle guard covers the cycles in between. A line that has only
   requested its counter does not hold the window, since it may itself be
   waiting for the node in the buffer.
3. The four beats of the node go to the write queue (space 2).
4. The entry is freed when ``nd_wr_done`` reports that its last beat has been
   accepted.

Entries take the crypto units and the write queue in the order in which they
were filled. While an entry waits in step 2, the engine starts no save counter
operation, so the window empties. The mask and hash requests of a fill and of
the writeback buffer share one sequencer, which serves the writeback buffer
first.

Flush
~~~~~

A flush of a context that is flushed completes at once. Otherwise it waits
until the context has no staged line and no outstanding restore other than one
that the north port holds until the flush ends. It then walks
the levels from 0 to 6 and, in each level, the sets that can hold a node of
that level (all 64 for leaves, the eight sets ``{L, x}`` for level L). For each
set it reads the four tags and evicts every node of the context at that level,
as above. Each level holds no cached child of the context by the time it is
walked, so every eviction is of a node without children, and the eviction of
the level-6 node updates the root. The walk takes one set per step, and the
engine alternates steps with waiting counter requests of other contexts. When
the walk has ended and the writeback buffer holds no node of the context, the
MAC buffer is drained (``macbuf_drain``), flushed is set and ``flush_done``
pulses.

Failure
~~~~~~~

A node that fails its check is not installed. The engine sets failed for the
context, pulses ``fail_event``, completes the request with fail and then reads
the tags of all 64 sets and invalidates every node of the context without
writing it back. The cleanup runs as one operation with no request in between,
because a node of the context whose parent is already invalid must not be
chosen as a victim. A failure that comes while the MAC buffer is still
dropping the lines of an earlier one waits for that drop to finish. Nodes of the context in the writeback
buffer are finished, since their counters were verified. The MAC buffer then
drops the lines of the context (``macbuf_drop``), and flushed is set once the
writeback buffer holds no node of the context.

Cycle costs
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - request on the last leaf, from acceptance to ``*_ctr_done``
     - 5
   * - search of one node (four tag reads and the compare)
     - 7
   * - fill with a zero parent counter into a free way, including the victim
       choice
     - 14 (12 under the root)
   * - fill from memory
     - 14 plus the read latency and the node MAC (one mask and ten Horner
       steps), less the part of the read that overlaps the victim choice
   * - eviction of a clean node
     - 3
   * - eviction of a dirty node
     - 6 (5 for a level-6 node)
   * - counter access after the leaf is found
     - 4
   * - flush
     - 112 set steps of 8 cycles, plus the evictions
   * - failure cleanup
     - 64 set steps of 8 cycles

A save stream on one leaf takes 5 cycles a line in the engine. Every eighth
line adds a leaf miss: the searches of the leaf and its parent, one fill and,
once the cache is warm, the eviction of a dirty leaf, about 40 cycles with a
zero parent counter, and about 40 cycles plus the read latency and the node MAC
for a restore stream.

Outline and RTL freeze
----------------------

The RTL is frozen at commit cf75993, with ``N_ROUND_UNITS`` 1: the RTL that
the first full pass took through scan, the clock tree, routing and GDS to the
whole sign-off run in modes ``func`` and ``shift`` (``runs/first_full_pass.rst``).
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit message.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - c085b5b
     - node cache: both 56-bit counter halves incremented, the half chosen
       after the adders; function unchanged (SAT miter of the old and new
       expressions)
     - the second pass's sign-off timing after its ECO: 129 of 300 failing
       endpoints ran from ``word_high`` through the increment (design review
       R26, ``runs/third_pass.rst``)
   * - 5b9f856
     - register block: ``ERROR_COUNT`` at 0x0C0 and ``COMMAND`` operation 5,
       which clears it
     - the restore error count of the interface manual (section "Error
       count")

``ERROR_COUNT`` was first delivered as an ECO on the release 1.0 database, and
the scripts of that ECO are kept in ``eco/`` (the README names the commit at
which they run).

The outline follows from 46% starting utilization of the first scan netlist,
by the arithmetic of the floorplan document (section "Outline"):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 481.68 x 120.42 um, 4:1, long edges north (L2 slice) and south
       (frame-buffer partition)
   * - core
     - 479.52 x 118.26 um (438 rows of 0.27 um), 1.08 um inside the die on
       every side
   * - standard cells as synthesized, scan flops at their scan twins' area,
       nine SRAMs
     - 13,977 + 1,538 + 10,486 = 26,001 um2
   * - core area at 46%
     - 56,523 um2 needed; 56,708 um2 drawn
   * - starting utilization
     - 45.9% by the arithmetic, 46.1% on the floorplan database
       (``make check-utilization``)

``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/config.mk`` hold these values and
stay fixed with the RTL.
