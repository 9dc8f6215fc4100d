Ordering protocol
=================

A save and a restore of one line meet in staging, in the node cache, in the
MAC buffer and at the frame-buffer partition. The protocol in this chapter
keeps four properties on every path through those units:

* A restore returns the data of the last save ordered before it, or the error
  for a line never saved, and never data from one save with the tag or counter
  of another.
* No (context, line, counter) encrypts two different saves.
* A restore never sees a line newer than its counter node (ordering rule 1).
* A node writeback never passes a staged line (ordering rule 2).

Every request completes. The protocol was model-checked with Rumur before the
staging and node-cache RTL was written, and the rules below are the ones the
models needed.

Rules
-----

.. list-table:: Ordering rules
   :header-rows: 1

   * - rule
     - held by
   * - A line stays in staging until ``fb_wr`` has accepted its last
       ciphertext beat, its tag is in the save bank, no staging hit reads it
       and no restore accepted before then is still to search, other than a
       restore of a context under flush accepted after its flush command or
       after a save of its line that the flush holds in the north port. A
       restore searches staging before anything else. While a release waits
       for such a restore, ``l2_rq_ready`` is low.
     - ``cse_staging``, ``cse_l2_port``
   * - The staging search of a restore accepted in cycle t sees every line that
       it can match whose beat 3 was accepted before cycle t, and no line
       accepted later. The restore waits in the north port until every save
       beat 3 accepted before it has reached staging. When a flush holds a beat
       of a line at the head of the port's beat queue and exactly one such beat
       3 is still to reach staging, it is of the held line, since the queue and
       the pin register hold at most three beats. A restore of another context
       or line index then searches at once, and a restore of the held line
       waits for the end of the flush. ``l2_rq_ready`` is high only when the
       search can follow at its fixed distance.
     - ``cse_l2_port``, ``cse_staging``, ``cse_restore``
   * - Counter increments of saves are served in acceptance order, and the
       ciphertext and tags of saves are issued in that same order.
     - ``cse_save``, ``cse_node_cache``
   * - A save does not request its counter increment while a restore of the
       same context and line is between its staging miss and the cycle in
       which it holds both its data and its stored tag. The restore is listed
       from the cycle in which its miss is decided.
     - ``cse_save``, ``cse_restore``
   * - A restore issues its data read only once it holds its counter and its
       stored tag.
     - ``cse_restore``
   * - A line is in its save window from the cycle in which its counter
       increment is written into the node until its last ciphertext beat
       enters the write queue. No node writeback starts while any line is in
       its window. A line that has requested its increment and not yet
       received it is not in its window.
     - ``cse_node_cache``, ``cse_save``
   * - A save requests its counter increment only while the save unit's queue
       of four lines has room. A line that held its counter in front of a full
       queue would keep the save window open, and with it node writebacks and
       the counter reads of restores, until the release of a staged line,
       which may itself wait for a restore.
     - ``cse_save``
   * - A victim leaves its way in the step in which it is chosen and enters
       the writeback buffer. A lookup that matches the buffer waits until
       ``fb_wr`` has accepted the node's last beat, and this match is made
       before a zero parent counter is taken to mean an all-zero node.
     - ``cse_node_cache``
   * - When a save-bank MAC line is written back, its copy in the restore bank
       is invalidated and every fill of it in flight is marked stale. A stale
       fill is not installed, and the lookup waiting on it retries.
     - ``cse_mac_buffer``
   * - A MAC line is not filled while a write of that MAC line waits in the
       write queue.
     - ``cse_mac_buffer``
   * - Data lines, MAC lines and nodes leave through one in-order write queue,
       and the partition keeps read-after-write order to one address.
     - ``cse_fb_port``, partition

The save window is signalled to the node cache by ``save_window_busy``. Because
``cse_save`` learns of the increment only from ``sv_ctr_done``, the node cache
adds its own flag, set by the increment and held until ``save_window_busy`` is
high for that line, so that the window has no gap in its first cycles.

A tag entering the save bank may also invalidate the restore-bank copy and
stale a fill of its MAC line. The model is clean with and without that step,
since the lookup takes the save-bank tag first while the line is there.

Models
------

Both models are in ``model/rumur``. ``make model`` runs ``model/rumur/run.sh``,
which generates each verifier with Rumur, compiles it with ``-O2 -mcx16`` and
runs it with four threads, all in ``build/model/rumur``. It fails when either model
finds an error. It then removes the rules one at a time, through switches at the
top of each model, and fails unless each such variant gives its counterexample.

The models share one configuration, the smallest in which two lines, two
contexts and one node collide. Lines 0 and 1 belong to context 0 and share one
leaf node and one MAC line. Line 2 belongs to context 1 and has its own leaf
and MAC line. Both leaves map to one set, which is reduced to one way. The
parent of each leaf is the context's root in flops.

A line's data is represented by the save that wrote it and the counter it was
encrypted under, and a tag by the same pair. The AES and hash are taken as
perfect: a restore passes its check only when the data, the stored tag and its
own counter all name the same save. There is no tampering, so every failed
check or node verification is a fault of the protocol. Each rule of a model is
one register stage or one handshake, and any number of cycles may pass between
two rules, which covers every latency of the units and of the partition. A read
returns the memory contents at its acceptance or, since only read-after-write
order is assumed, any later write to its address that lands before its return.
Deadlock is checked with a liveness property: from every reachable state, a
state with every save released, every restore answered and the engine idle must
be reachable.

.. list-table:: Model sizes
   :header-rows: 1

   * - table
     - messages model
     - pipeline model
   * - staging entries
     - 2
     - 2
   * - restore slots
     - 2
     - 1
   * - saves, restores in a run
     - 3, 2 (at most 2 saves of a line)
     - 3, 2
   * - write queue
     - 3 lines
     - 3 lines
   * - save bank, restore bank
     - 1 MAC line each, one fill in flight per MAC line
     - not modelled
   * - node cache
     - counter service with free delay
     - 1 set of 1 way, 2-entry writeback buffer, serial engine

The messages model (``cse_messages.m``) covers the messages between save,
restore, staging, the node cache, the save and restore banks of the MAC buffer
and the partition. A message that arrives in a state that does not expect it,
such as a data return to a slot with no stored tag or a write acceptance for no
waiting save, is an error. The node cache is a counter service that increments
or reads a counter atomically after a free delay.

The pipeline model (``cse_pipeline.m``) covers the tree engine step by step:
lookup with the writeback-buffer match, eviction, fill with the parent-zero
shortcut, node read and verification, the counter access, and the writeback
with its parent increment, node MAC and queued write. It also covers the save
window of the staging entries and the restore slots. Data is reduced to the
counter it was encrypted under, and the MAC buffer is left out.

Neither model covers flush, the failed state, commits, resets and the
generation bit, tampering, a tree deeper than one node level (inclusion,
interior writebacks and parent increments in cached nodes), keystream and hash
lane occupancy, or the full sizes (64 entries, 4 ways, 32 reads outstanding).

.. list-table:: Results with the rules as specified
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - messages
     - 1,018,537
     - 4,397,575
     - 23 s
   * - pipeline
     - 195,629
     - 582,709
     - 3 s

The times are for four threads, and ``run.sh`` with its eleven variants takes
about two minutes. Each model was also run once at a larger size, with no
error. The messages model with four saves gave 5,862,910 states in 168 s, and
the pipeline model with two restore slots, three restores and four saves gave
8,732,124 states in 200 s. Those sizes are not part of ``make model``.

Decisions forced by the models
------------------------------

The restore order point had to be fixed in the RTL. A restore is ordered at its
acceptance, so its staging search must not see a save accepted after it. The
other order point, at the staging search, is also consistent (the messages model
gives no error with it, 6,171,841 states in 143 s) but would change the outcome
given for a restore accepted in the cycle of a save's beat 3. A restore must not
skip a young staged line and read memory instead, because that save may already
hold its new counter.

Counter increments of saves must be served in order. With two requests allowed
to pass each other, two saves of one line take their counters in the wrong
order.

The save window had to open exactly at the increment. Opening it at the
accepted counter request or while a line is staged deadlocks, and opening it
when ``cse_save`` has registered ``sv_ctr_done`` lets a writeback start in the
gap.

The writeback-buffer match must come before the parent-zero shortcut. A leaf
waiting in the buffer before its writeback has incremented the parent still has
a zero parent counter, and a refill by the shortcut reuses its counters.

The MAC buffer needed the invalidation at writeback and the fill rule, which
were not in the first plan.

Counterexamples
---------------

Each row removes one rule from the protocol as specified. ``run.sh`` names the
switch that does so and checks that the counterexample is still found.

.. list-table::
   :header-rows: 1

   * - id
     - model, switch
     - trace
     - outcome
   * - M1
     - messages, ``RESTORE_ORDER=2``
     - A restore of line 0 is accepted, a save of line 0 is accepted, and then
       the restore searches staging and hits the save.
     - The restore returns the later save's data.
   * - M2
     - messages, ``SAVE_WAITS_RESTORE=0``
     - A restore of line 1 misses staging. A save of line 1 takes its counter,
       writes its line and its tag, and the restore then reads the new counter
       and tag.
     - The restore, ordered before the save, returns the save's data.
   * - M3
     - messages, ``TAG_BEFORE_DATA=0``
     - A restore issues its data read with only its counter, and the data
       returns while the stored tag is still being looked up.
     - Data return in a state that does not expect it.
   * - M4
     - messages, ``FILL_AFTER_MAC_WRITE=0``
     - The save bank writes MAC line 0 back, a restore then fills MAC line 0,
       and the fill read is accepted before the queued write.
     - The old tag is installed in the restore bank, and the restore is
       poisoned.
   * - M5
     - messages, ``WRITEBACK_INVALIDATES=0``
     - The save bank holds only line 1's new tag of MAC line 0. A restore of
       line 0 fills MAC line 0, the save bank writes the line back, and the
       fill read passes that write.
     - Line 1's old tag is installed, and a later restore of line 1 is
       poisoned.
   * - M6
     - messages, ``SAVE_IN_ORDER=0``
     - Two saves of line 0 request their counters, and the younger one is
       served first.
     - The younger save has the lower counter, and a restore is poisoned.
   * - P1
     - pipeline, ``BUSY_MODE=1``
     - The engine increments line 0's counter, then serves a restore of line 2
       whose leaf evicts leaf 0 before ``cse_save`` has raised the window.
     - Leaf 0 is written ahead of line 0's ciphertext (rule 2).
   * - P2
     - pipeline, ``BUSY_MODE=2``
     - A save's accepted counter request opens the window, and its lookup
       matches a leaf in the writeback buffer that waits for the window.
     - Deadlock.
   * - P3
     - pipeline, ``BUSY_MODE=3``
     - As P2, with the window held by any staged line.
     - Deadlock.
   * - P4
     - pipeline, ``WB_MATCH_WAIT=0``
     - A dirty leaf enters the writeback buffer before its parent counter has
       left zero, and a save to it refills it as all zeros.
     - A counter is used for two saves, and memory holds a line newer than its
       counter.
   * - P5
     - pipeline, ``SAVE_WAITS_RESTORE=0``
     - A restore reads line 1's counter, and a save of line 1 then takes the
       next counter and writes its line before the restore's data read.
     - The restore sees a line newer than its counter (rule 1).

Cases for the testbench
-----------------------

Each counterexample is a testbench case. The scenario names the shortest
sequence that reaches it on the full design, with a memory model that can delay
reads and ``fb_rq_ready`` and ``fb_wr_ready`` under control of the test.

.. list-table:: Cases for the testbench
   :header-rows: 1

   * - case
     - scenario
   * - M1
     - Restore of a line in the same cycle as the beat 3 of its save, and in
       the cycle before and after it, each with the restore unit idle and busy.
   * - M2
     - Save of a line while its restore waits for memory data, with a read
       latency of 100 cycles.
   * - M3
     - Restore whose MAC line must be filled, with the data read able to return
       in 1 cycle and the MAC line fill delayed by 100 cycles.
   * - M4
     - Save bank write of a MAC line held by ``fb_wr_ready`` low, then a
       restore in that MAC line that needs a fill.
   * - M5
     - Save of line 1, save bank write of its MAC line held back, restore of
       line 0 of the same MAC line filled in the gap, then a restore of line 1.
   * - M6
     - Two saves of one line back to back, then a restore of it.
   * - P1
     - Save into a leaf, then at once a restore of another context whose leaf
       evicts it from a full set.
   * - P2
     - Save whose leaf is in the writeback buffer while another line is in its
       save window.
   * - P3
     - Saves streaming into two contexts whose leaves share a set, so that
       every leaf fill evicts a dirty leaf.
   * - P4
     - Save to a leaf of a fresh context (zero parent counter) while that leaf
       waits in the writeback buffer.
   * - P5
     - Save of a line in the cycle after its restore has read its counter, with
       the restore's data read held by ``fb_rq_ready`` low.
