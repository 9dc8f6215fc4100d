nilgai_cse interface
====================

This manual gives what is seen at the ports and registers of ``nilgai_cse``.
The bit orders and memory formats that the ports carry are defined in the
specification (sections "Formats" and "Counter tree"), and the reference model
in ``model/cse_model.py`` follows them bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 941 ps (1.0625 GHz) in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to both clocks
   * - ``hclk``
     - in
     - fabric clock for the AHB-Lite slave, 2.5 ns in ``func``, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - fabric reset, active low, asynchronous to both clocks

Every flop resets synchronously. Each reset passes a two-flop synchronizer in
its own domain. The AHB slave takes the fabric reset from there, and every
other unit registers its reset once more, so the slave sees a reset two
``hclk`` cycles after the pin and the other logic three clock cycles after it,
and each leaves it as many cycles after the pin rises. A synchronizer whose
first stage resolves late adds one cycle. The other domain sees a reset
through a further two-flop synchronizer.

The minimum length of each reset is 10 ns, which is four ``hclk`` cycles and
eleven ``clk`` cycles at the nominal periods. It covers the synchronizer and
unit register of the own domain (three cycles) and the synchronizer of the
other domain (three cycles of the slower clock). At power-up the two resets
must be asserted together, because until its own reset a domain holds
arbitrary state, and a fabric domain that has not been reset can send the core
a register access that no master gave.

.. list-table:: Effect of each reset
   :header-rows: 1

   * - reset
     - in its own domain
     - seen from the other domain
   * - ``rst_n``
     - Clears the key slots, the context table, the roots, every cached node,
       every staging entry, both MAC buffer banks, the restore slots,
       ``CTX_SHADOW``, ``ROOT_SHADOW_LO`` and ``ROOT_SHADOW_HI``, and all
       status and interrupt state, ``ERROR_COUNT`` included. ``KEY_SHADOW``
       is not reset. Every context must be set up again. Restores
       outstanding at the reset are never answered. Reads outstanding at the
       frame-buffer partition are recognized on return by the generation bit of
       ``fb_rq_tag`` and dropped. Partial lines on ``l2_sw`` are dropped.
     - An AHB transfer waiting for the core ends with an ERROR response. Later
       transfers end with ERROR until the core domain has left reset.
   * - ``hresetn``
     - Clears the AHB slave, its handshake state and the interrupt register on
       ``hclk``. ``ahb_hreadyout`` is high and ``ahb_irq`` low during reset.
     - A register access that has crossed to the core completes there, and its
       answer is discarded. Key slots, roots, contexts, ``ERROR_COUNT`` and
       traffic are not affected.

No port accepts a transfer while the logic behind it is in reset. Every
``*_ready`` output of the core domain is low from the third ``clk`` edge after
``rst_n`` falls until the third edge after it rises, and ``l2_rr_valid`` is low
from the fourth ``clk`` edge after ``rst_n`` falls. A restore whose beat 3 has
not been transferred by then is never answered. ``ahb_hreadyout`` is high and
``ahb_irq`` low from the fourth ``hclk`` edge after ``hresetn`` falls until it
rises, provided that the master drives ``ahb_htrans`` IDLE while ``hresetn`` is
low, as AHB-Lite requires. A transfer that reaches the core while the core is
in reset is kept in wait states and ends with ERROR. A core-domain transfer can
be accepted in the first cycle in which the ready output is high after reset,
and an AHB transfer can start at the first ``hclk`` edge after ``hresetn`` rises.
It is then kept in wait states until the register link is up and carried out.

Port list
---------

All core-domain ports are sampled and driven on the rising edge of ``clk``. A
transfer takes place in a cycle in which ``valid`` and ``ready`` are both high.
A sender keeps ``valid`` and the payload stable until the transfer. Every
output is driven from a register, and every input is captured in a register
with no logic in between beyond a buffer.

North edge, L2 slice
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``l2_sw_valid``
     - 1
     - in
     - save write beat valid
   * - ``l2_sw_ready``
     - 1
     - out
     - save write beat accepted
   * - ``l2_sw_ctx``
     - 3
     - in
     - context ID
   * - ``l2_sw_addr``
     - 34
     - in
     - line address (byte address bits 39 to 6)
   * - ``l2_sw_beat``
     - 2
     - in
     - beat number within the line, 0 to 3
   * - ``l2_sw_data``
     - 128
     - in
     - plaintext bytes 16*beat to 16*beat+15 of the line, byte 0 in bits 7 to 0
   * - ``l2_rq_valid``
     - 1
     - in
     - restore request valid
   * - ``l2_rq_ready``
     - 1
     - out
     - restore request accepted
   * - ``l2_rq_ctx``
     - 3
     - in
     - context ID
   * - ``l2_rq_addr``
     - 34
     - in
     - line address
   * - ``l2_rq_id``
     - 6
     - in
     - request ID, returned unchanged on ``l2_rr_id`` and never compared, so
       the IDs of outstanding restores need not differ
   * - ``l2_rr_valid``
     - 1
     - out
     - restore return beat valid
   * - ``l2_rr_ready``
     - 1
     - in
     - restore return beat accepted by L2
   * - ``l2_rr_id``
     - 6
     - out
     - ID of the request
   * - ``l2_rr_beat``
     - 2
     - out
     - beat number, 0 to 3
   * - ``l2_rr_data``
     - 128
     - out
     - plaintext beat
   * - ``l2_rr_err``
     - 1
     - out
     - verify result on beat 3 (1: the line failed or could not be restored), 0 on beats 0 to 2

South edge, frame-buffer partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``fb_wr_valid``
     - 1
     - out
     - memory write beat valid
   * - ``fb_wr_ready``
     - 1
     - in
     - memory write beat accepted
   * - ``fb_wr_space``
     - 2
     - out
     - address space: 0 data line, 1 MAC line, 2 counter node
   * - ``fb_wr_addr``
     - 34
     - out
     - line address within the space
   * - ``fb_wr_beat``
     - 2
     - out
     - beat number, 0 to 3
   * - ``fb_wr_mask``
     - 2
     - out
     - write enable for the low (bit 0) and high (bit 1) 64-bit word of the beat
   * - ``fb_wr_data``
     - 128
     - out
     - beat data
   * - ``fb_rq_valid``
     - 1
     - out
     - read request valid
   * - ``fb_rq_ready``
     - 1
     - in
     - read request accepted
   * - ``fb_rq_space``
     - 2
     - out
     - address space, as for ``fb_wr_space``
   * - ``fb_rq_addr``
     - 34
     - out
     - line address within the space
   * - ``fb_rq_tag``
     - 6
     - out
     - request tag, returned on ``fb_rd_tag``; bit 5 is the generation bit
   * - ``fb_rd_valid``
     - 1
     - in
     - read return beat valid
   * - ``fb_rd_ready``
     - 1
     - out
     - read return beat accepted
   * - ``fb_rd_tag``
     - 6
     - in
     - tag of the request
   * - ``fb_rd_beat``
     - 2
     - in
     - beat number, 0 to 3
   * - ``fb_rd_data``
     - 128
     - in
     - beat data

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - description
   * - ``ahb_hsel``
     - 1
     - in
     - slave select
   * - ``ahb_haddr``
     - 12
     - in
     - byte address within the register block
   * - ``ahb_htrans``
     - 2
     - in
     - transfer type; NONSEQ and SEQ start a transfer, IDLE and BUSY do not
   * - ``ahb_hwrite``
     - 1
     - in
     - write transfer
   * - ``ahb_hsize``
     - 3
     - in
     - transfer size; only 2 (32 bits) is accepted
   * - ``ahb_hwdata``
     - 32
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - previous transfer on the bus completed
   * - ``ahb_hreadyout``
     - 1
     - out
     - this slave completes its data phase
   * - ``ahb_hresp``
     - 1
     - out
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``ahb_hrdata``
     - 32
     - out
     - read data
   * - ``ahb_irq``
     - 1
     - out
     - interrupt, level, on ``hclk``
   * - ``scan_en``
     - 1
     - in
     - scan shift enable; 0 in mode ``func``
   * - ``scan_in``
     - 16
     - in
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - scan chain outputs; low in the RTL, driven by the chains after scan insertion

Lines and beats
---------------

Every line on the ports is 64 bytes, carried as four beats in the order 0, 1, 2,
3. The beats of one line are contiguous on a port: no beat of another line comes
between them, though ``valid`` may fall between beats. ``l2_sw_ctx`` and
``l2_sw_addr`` are the same on all four beats of a save.

A receiver of ``l2_sw`` and ``fb_wr`` (and the engine on ``fb_rd``) treats a beat
0 as the start of a line. If beat 0 arrives while a line is incomplete, the
incomplete line is dropped. A beat other than the next expected one, or a beat
1, 2 or 3 with no line open, is accepted and dropped together with any
incomplete line. This recovers the beat alignment after a reset of one side.
Every line or beat that the engine drops on ``l2_sw`` by this rule sets
``IRQ_STATUS.drop``, a stray beat with no line open included.

Save
----

A save line is accepted beat by beat on ``l2_sw``. There is no response. The
engine writes the ciphertext to ``fb_wr`` in space 0 at the same line address,
all four beats with ``fb_wr_mask`` = 3, and later writes the line's tag within
its MAC line in space 1. ``l2_sw_ready`` falls during reset, and when the
port's queue of beats fills because staging is full (64 lines) or because the
head beat is for a context under flush.

A complete save line is dropped without a write, and ``IRQ_STATUS.drop`` is set,
when its context is not enabled, its address is outside the context's region,
its context is in the failed state, or its context has no save permission
(``CTX_STATUS.save_ok``). Save lines of a failed context that are still staged
when it fails are dropped the same way.

Restore
-------

A restore request on ``l2_rq`` is answered by exactly four beats on ``l2_rr``
with the request's ID, unless a core reset comes first. Answers may come out of
request order. ``l2_rr_err`` is 0 on beats 0 to 2. On beat 3 it is 1 when:

* the line's tag differs from the stored one (the data beats are the decrypted
  memory data, forwarded before the check);
* the context is not enabled, the address is outside its region, or the
  context is in the failed state (data beats are zero);
* the line's counter is zero, because the line was never saved (data beats are
  zero);
* a counter node on the line's path failed verification (data beats are zero,
  and the context enters the failed state).

A restore of a line that is staged for a save returns the staged plaintext with
``l2_rr_err`` = 0 and makes no memory read.

A restore from memory issues its data read only once it holds its counter,
its stored tag and its keystream, so the keystream is ready for every line
that ``fb_rd_ready`` admits. With ``l2_rr_ready`` high, each data beat leaves on
``l2_rr`` at most 4 cycles after it was accepted on ``fb_rd``, and beat 3 with
its verify result at most 24 cycles after it was accepted. ``fb_rd_ready`` is
low while the engine cannot meet these bounds for a new line.

Frame-buffer partition
----------------------

The engine reads and writes 64-byte lines in three address spaces. The
partition maps each space to memory.

.. list-table::
   :header-rows: 1

   * - space
     - content
     - address (34 bits)
   * - 0
     - ciphertext line
     - the line address of the save
   * - 1
     - MAC line: eight 64-bit tags
     - ``{13'b0, ctx[2:0], line_index[20:3]}``
   * - 2
     - counter node
     - ``{10'b0, ctx[2:0], level[2:0], node_index[17:0]}``

Reads return their four beats with the request's tag. Returns of different
reads may come in any order. The engine assumes that the partition keeps
read-after-write order to one address: a read accepted after the last beat of a
write to the same line returns the written data. Writes of MAC lines use
``fb_wr_mask`` to write only the tags that changed, so the partition must honour
the mask.

Bit 5 of ``fb_rq_tag`` is the generation bit. It changes at every core reset.
Returns whose generation bit differs from the current one are accepted and
dropped, so that a reset with reads outstanding does not misalign later reads.
The engine has at most 32 reads outstanding.

Registers
---------

The register block is an AHB-Lite slave on ``hclk``. Only 32-bit transfers are
accepted, and any other size, an unmapped address, a write to a read-only
register or a refused command ends with an ERROR response. A read of a
write-only register (``KEY_SHADOW``, ``COMMAND``) returns zero with OKAY. Every
transfer takes wait states while it crosses to the core clock and back, about
8 ``hclk`` cycles. Reserved bits read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x43534501
   * - 0x004
     - ``CTX_STATUS``
     - RO
     - bits 7:0 ``busy``, 15:8 ``flushed``, 23:16 ``failed``, 31:24 ``save_ok``, one bit for each context
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - bits 7:0 ``fail`` (a context entered the failed state), bit 8 ``flush_done``, bit 9 ``drop`` (a save line was dropped)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - bits 9:0, enable for the bits of ``IRQ_STATUS``; ``ahb_irq`` is the OR of enabled status bits
   * - 0x010
     - ``COMMAND``
     - WO
     - bits 2:0 index, bits 6:4 operation: 1 commit key slot, 2 commit context, 3 commit root, 4 flush, 5 clear
       ``ERROR_COUNT``
   * - 0x020 + 4*k
     - ``KEY_SHADOW[k]``
     - WO
     - k = 0 to 7: AES-256 key, word k holds key bytes 4k to 4k+3 with byte 4k in bits 31:24; k = 8, 9: hash key H bits 63:32 and 31:0
   * - 0x048
     - ``CTX_SHADOW``
     - RW
     - bit 0 ``enable``, bit 1 ``key_slot``, bits 28:16 ``region`` (line address bits 33:21)
   * - 0x050
     - ``ROOT_SHADOW_LO``
     - RW
     - root bits 31:0
   * - 0x054
     - ``ROOT_SHADOW_HI``
     - RW
     - root bits 55:32 in bits 23:0
   * - 0x060 + 8*c
     - ``ROOT_LO[c]``
     - RO
     - root of context c, bits 31:0; ERROR unless the context is flushed
   * - 0x064 + 8*c
     - ``ROOT_HI[c]``
     - RO
     - root of context c, bits 55:32; ERROR unless the context is flushed
   * - 0x0A0 + 4*c
     - ``CTX_TABLE[c]``
     - RO
     - the committed entry of context c, in the layout of ``CTX_SHADOW``
   * - 0x0C0
     - ``ERROR_COUNT``
     - RO
     - bits 15:0, restore lines returned with ``l2_rr_err`` set, saturating at 65,535

Key slots and context table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are two key slots, each holding an AES-256 key and a 64-bit hash key H.
Each of the eight contexts has an entry with an enable, a key slot and a
region: a line address belongs to the context when its bits 33 to 21 equal the
region, and bits 20 to 0 are then its line index. Key, root and entry words are
written into shadow registers, and a commit applies a whole slot, root or entry
in one core cycle.

.. list-table:: Commands
   :header-rows: 1

   * - operation
     - accepted when
     - effect
   * - commit key slot s
     - s is 0 or 1, and every enabled context whose entry names slot s is idle
       and flushed
     - The slot takes the shadow key and H. The slot becomes fresh for every
       context.
   * - commit context c
     - context c is idle and flushed
     - The entry takes ``CTX_SHADOW``. ``save_ok`` of c is cleared.
   * - commit root c
     - context c is idle and flushed (a failed context is flushed)
     - The root takes the shadow root, and ``failed`` of c is cleared. If the
       shadow root is zero and the slot of c is fresh for c, ``save_ok`` of c is
       set and the slot is no longer fresh for c. Otherwise ``save_ok`` of c is
       cleared.
   * - flush c
     - no flush is running
     - Lines of c staged before the command are written, dirty nodes of c are
       written back from the leaves to the root, the save MAC lines of c are
       written, and nodes and restore MAC lines of c are invalidated. Then
       ``flushed`` of c and ``IRQ_STATUS.flush_done`` are set. A flush of a
       context that is already flushed completes at once and sets
       ``flush_done``. A flush during which its context fails still ends with
       ``flushed`` and ``flush_done`` set.
   * - clear error count
     - always; the index is ignored
     - ``ERROR_COUNT`` is cleared. See "Error count" for a line counted in the
       same cycle.

A refused command ends with ERROR and changes nothing. Operations 0, 6 and 7
are always refused.

A context is idle when it has no staged line, no outstanding restore and no
tree operation in progress, and ``busy`` is the inverse. A restore is
outstanding from its acceptance on ``l2_rq`` until its beat 3 is returned,
including while it waits in the north port. ``flushed`` is set at reset, at the
end of a flush and when a failed context has been cleaned up. It is cleared
when a node of the context is installed in the node cache, an all-zero node
taken without a read included, so a restore of a line that was never saved,
which reads a zero counter, clears it too.

``save_ok`` enforces that a save never reuses a counter under one key. Counters
restart from a zero root, and a nonzero root can be older than the memory image
it is loaded with, so saves are allowed only from a zero root under a key slot
committed since the context last had save permission. Software must commit a
key that was never used before, because the engine cannot tell an old key
value from a new one. A context loaded with a nonzero root, or after a core
reset, can restore but not save, and its save lines are dropped. A failure
leaves ``save_ok`` as it is, and saves of the context are dropped while it is
failed.

Error count
~~~~~~~~~~~

``ERROR_COUNT`` counts integrity failures, so that software can read them
without taking an interrupt for each. The count rises by one in each
``clk`` cycle in which beat 3 of a restore line is transferred on ``l2_rr``
(``l2_rr_valid`` and ``l2_rr_ready`` high) with ``l2_rr_err`` set, for any of
the reasons listed under "Restore", a failed context included. It stays at
65,535 once there. Bits 31:16 read zero.

A register access is performed in one core cycle. A read of ``ERROR_COUNT``
returns the count held at the start of that cycle. A clear takes effect in the
cycle in which its ``COMMAND`` write is performed, which is the cycle in which a
read reaching the core at the same point would sample the count. A line whose
beat 3 is transferred in that cycle is counted after the clear, so the register
then reads 1, and a line transferred in the cycle before is cleared with the
rest.

A core reset clears the count. A fabric reset leaves it, because the counter is
in the core domain.

Failed state
~~~~~~~~~~~~

A context enters the failed state when a counter node on one of its paths
fails verification on a fill. The node is not installed. The engine invalidates
every cached node of the context without writing it back, drops its save and
restore MAC lines and its staged save lines, and then sets ``flushed``. While
failed, its save lines are dropped and its restores return with the error set.
A restore of the context that is in flight when it fails returns either its
line with ``l2_rr_err`` = 0 or the error. ``IRQ_STATUS.fail`` for the context is
set on entry. A root commit ends the failed state. Other contexts keep running.

Ordering between requests
-------------------------

Requests are ordered by the cycle in which they are accepted. A save line
counts as accepted in the cycle of its beat 3.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - restore of a line whose save was accepted earlier
     - returns the saved data, from staging while the line is staged and from
       memory afterwards
   * - restore accepted in or before the cycle of the save's beat 3
     - returns the data from before the save
   * - save of a line while a restore of the same line waits for memory
     - The save's counter increment, ciphertext and tag wait until the restore
       has received its data and holds its stored tag. The restore returns the
       data from before the save.
   * - two saves of one line
     - Both are written in acceptance order, and a later restore returns the
       second.
   * - save or restore that needs a node being written back
     - waits until the node's last beat is accepted on ``fb_wr``, then reads it
       again
   * - saves and restores of different lines
     - The order of their returns and writes is free, except that the
       ciphertext of a line is written before any writeback of a node whose
       counter covers it.
   * - flush of context c during traffic
     - The port may accept a restore request of c, or beats of a save of c,
       and holds them until the flush ends, as it holds the beats of c that it
       has not yet passed to staging. A restore of c accepted before the flush
       command is served first, and the flush waits for it. A restore of c
       accepted after the flush command is served after the flush, from
       memory. The exception to both is a restore accepted after a held save
       of its line, which is served after the flush, from staging. A save or
       restore of c held at the head of its port holds back the port
       meanwhile. Other traffic continues.
   * - commit while a context concerned is busy or not flushed
     - ERROR, nothing changes
   * - clear of ``ERROR_COUNT`` in the cycle of a counted return
     - The return is counted after the clear, and the register reads 1.
   * - two AHB transfers
     - in bus order; each completes before the next starts
