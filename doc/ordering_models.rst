Ordering models
===============

The block keeps per-domain order through a protocol between the dispatcher, the engines, the banks and the release
partition, and through a release loop that reads and writes its own tables every cycle. Both are checked with small
Murphi models in ``model/``, run by rumur. ``slot_life.m`` follows the messages of one slot's life across the partitions,
and ``release_loop.m`` follows the release loop cycle by cycle. In both, one rule firing is one edge of ``core_clk``, and
the environment picks its inputs for that edge in the same firing.

``make -C model`` builds and runs both. Generated C, verifiers and logs go to ``build/model`` (``BUILD=`` moves them).
``make -C model counterexamples`` rebuilds each model with one design choice set back to the plan as first written and
requires that the checker then fails. It runs six variants in under two minutes. Each failure is listed below with
its stimulus for the testbench.

Each model carries its design choices as constants that are true as built:

================================ =============== ==========================================================
Constant                         Model           Choice
================================ =============== ==========================================================
``ANSWER_REGISTER``              slot life       Configuration packets wait beside the data path (R1)
``LIVE_BIT``                     slot life       Only live slots take writes (R2)
``CLEAR_COMPLETE_AT_APPEND``     slot life       The complete bit is cleared at append (R11)
``DRAIN_THROUGH_MERGE``          slot life       Old writes must have merged before the first record
``ROW_MERGING_BUFFER``           release loop    Link write buffer of row images with lane masks
``HOLD_ON_LINK_ERROR``           release loop    A domain whose new next failed its check waits one cycle
``CHECK_ONLY_WITH_SUCCESSOR``    release loop    A link is checked only when the pop leaves more than one slot
================================ =============== ==========================================================

Slot life model
---------------

Sizes are two domains, two banks of two rows (slots 0 to 3, bank ``s % 2``, row ``s / 2``), two engine ports and expected
counts of 1 and 2. Two banks are the fewest that show writes for consecutive tokens spreading over banks, and with two
rows a bank holds a live slot and a reused one at once.

The registers are those of the plan, with their latencies from the acceptance edge:

* token register, loaded with the lowest free slot that is not offered,
* dispatch skid of two records, its head being the record input register, and the answer register,
* initialization output register (d+1), bank initialization input register (d+2), M1 (d+3), merge at d+4,
* engine port skid, crossbar output register with round robin per bank (e+1), bank queue (e+2), M1, merge,
* completion event register at the bank output, then the complete bit,
* read request and read return, then the egress queue and the free-slot bitmap.

M1 takes a waiting initialization ahead of the queue. The merge is one atomic step with the tag forward assumed
correct, since the bank testbench covers the forward. The release lists are plain queues here, because the
release loop model covers them. A reset may come at any edge. It clears every register and live bit, keeps the rows,
cancels tokens and records, and leaves the engines holding the writes they present. Engines may also present the rest
of the writes of cancelled packets, flagged as old, until the dispatcher's first record after the reset.

The checks are:

* Ownership: every slot is in exactly one place (free, offered, held by the dispatcher, in a record on its way, in a
  list, or being read), an offered token names no recorded slot, and an initialization never meets a live slot.
* Data: a header read from a bank carries exactly its own packet's count, no old write ever merges, and no write of a
  live packet is ever dropped.
* Messages: a completion event must name a listed slot that is not yet complete, a read request a slot that is not live,
  and read data a slot that is not free. Any other arrival stops the check.
* Order: records enter their domain's list in acceptance order and only a list head is read. The cycle-level check of
  order is in the release loop model.
* Progress: a dropped write of a live packet is the only way a packet can stop short of completing in this model, and
  it is an error. Rumur's own liveness check did not finish on this model, so it is not used.

The model was cut down to finish within five minutes on two threads. It leaves out the following:

* Exploration stops 16 steps after power-up (``--bound 16``, where a reset is one step). This reaches a reset with
  old writes and a new record, but not the reuse of a released slot by a second record in the same domain, which takes
  about 25 steps here because the dispatcher holds one token at a time. Slot reuse (R11) is therefore not checked by
  this model.
* At most two slots are held or recorded at once, the egress queue has one entry, a bank queue one entry and an
  engine port skid one entry.
* The completion event takes one register instead of two, and a read returns one edge after P0 instead of four.
* A packet's first write comes on port 0 and its second on port 1, so two writes of one packet never queue on one port.
* At most two configuration packets are outstanding, and the dispatcher holds one token at a time.
* Field values, stages and codes are not modelled. A header's data is checked as the set of writes that merged.

Release loop model
------------------

Sizes are two domains and four slots in two link rows of two lanes, with one record and one completion event at most
per cycle, and a free choice each cycle of whether the egress queue has room. Three domains and eight slots in rows of
four lanes gave more than 20 million states without finishing, and every case below needs only two domains and two
slots per row. Records take the lowest free slot. A slot may be taken again on the edge on which P1 frees it, which is
earlier than the block allows and so covers more cases.

The tables are those of the RTL: head, next, tail, non-empty, the single and pair flags, ``head_complete`` and the
round-robin pointer per domain, a complete bit per slot, the link SRAM with one lane per slot, the P1 register, the lookup
register and the two-entry link write buffer. P0 picks a domain whose head is complete, not in P1 and not held for a link
error, and reads the link lane of its next, which the lookup register supplies for one cycle after P1. P1 empties the
domain or makes next the head and looks up ``head_complete``. When the pop leaves more than one slot, P1 puts the raw
link, forwarded from the buffer where a lane matches, into the lookup register, and on the next edge the lookup stage
writes it into next. A pop that needs no link still reads a row, which blocks the buffer as any read does; the RTL reads
the row of a stale next, and the model takes the head's. The buffer writes one entry per edge, never the row that P0
reads on that edge. A same-row read and write on one edge is therefore never made.

Only the bypasses that the specification states are modelled:

============================================================ ============================================================
Case                                                         Model's result
============================================================ ============================================================
Append and pop on one domain in one edge                     Both take effect, the link write is posted, and a one-slot
                                                             domain's new head is the appended slot
Pop of the last slot while a record for the domain arrives   The new slot becomes head and tail
Record while P1 leaves the domain one slot                   The new slot becomes next
Record in the P1 or the lookup cycle                         The lookup register's tail and the pair flag take it
Completion event for the slot that P1 makes head             ``head_complete`` is set from the event
Link read of a row with a lane in the buffer                 The lane is forwarded from the buffer
============================================================ ============================================================

A link lane that was never written holds any value with any syndrome, chosen when it is read. A single-bit upset can be
put on one written lane at a time. Its raw value names a released slot, one whose complete bit is still set where
there is one.

The checks are: P0 only ever reads the oldest record of a domain and only when it is complete (order, and no slot read
twice), P1 always makes the next record head and finds the link to the record after it (no lost link), the buffer never
has to refuse a link write (no record stalls), no two buffer entries hold one row, the head and tail of a domain name
its own busy slots, head, next and the single and pair flags follow the record order outside P1, the lookup register
holds the record after the new head, and ``head_complete`` always equals the head's complete bit. With P0
work-conserving, that last invariant is what keeps a domain from hanging, so it stands in for a liveness check.

Why two buffer entries suffice: entries hold different rows, and P0 reads one row per edge, so at least one of two full
entries is written on every edge. One record per edge adds at most one link write, which either merges into the entry
for its row or takes the entry freed on that edge. The model confirms this. It leaves out resets, uncorrectable link
errors and the egress data path, and the read latency between P0 and the freeing of a slot.

Results
-------

================== ============ ============= ============== ===============================
Model              States       Rules fired   Time, 2 thr.   Result
================== ============ ============= ============== ===============================
``slot_life.m``    2,425,162    14,942,633    155 s          No error to a depth of 16
``release_loop.m`` 828,765      8,654,022     70 s           No error, state space complete
================== ============ ============= ============== ===============================

Counterexamples
---------------

Each variant fails as follows, within a second except for the two reset cases (12 s and 55 s). The stimulus is written
at full size.

**Configuration packet ahead of a data record** (``ANSWER_REGISTER``, R1). Egress is held low and the egress
queue fills with a first configuration answer. A second configuration packet then waits at the head of the dispatch skid
and the record for slot 1 waits behind it. The engine write for slot 1, presented in the cycle after the record's
acceptance, reaches the merge before the initialization and is dropped, so slot 1 never completes.

  Testbench: hold ``egr_ready`` low, send two configuration reads on consecutive cycles, then a data record for slot 1
  with expected 1, and present its write in the first allowed cycle. Raise ``egr_ready`` after 20 cycles. Both answers
  and slot 1's header must leave, and DROPPED must read 0.

**Write after a reset completes a stale tag word** (``LIVE_BIT``, R2). Slot 0 is dispatched with expected 1
and initialized. A reset comes before its write. The engine presents the write in the first cycle after the reset, it
merges into the old tag word, and slot 0 completes while it is free.

  Testbench: record slot 0 with expected 1, wait 6 cycles, reset, and present the write for slot 0 in the first cycle
  in which ``eng0_ready`` is high. No header may leave for it, DROPPED must read 1, and the next packet on slot 0 must
  leave only after its own write.

**Complete bit left over from the previous packet** (``CLEAR_COMPLETE_AT_APPEND``, R11). This variant found no error
within the 16-step bound, because reuse of a slot is deeper than the bound, so it is not in the ``counterexamples``
target. The testbench case stays as the review gives it.

  Testbench: release slot 0 as its domain's only packet, take tokens until slot 0 is offered again, dispatch it to the
  same domain with expected 2 and hold its writes back for 20 cycles. No header may leave before both writes.

**Old write accepted before the first record still merges** (``DRAIN_THROUGH_MERGE``). Slot 0 is dispatched
with expected 2 and a reset follows. In the first cycle after the reset both ports present the old writes for slot 0,
and both are accepted on the next edge, so the engines are drained. Slot 0 is offered again and its new record is
accepted one edge later. The two old writes collide on bank 0, the second reaches the bank queue while the
initialization is in the bank's input register, and it merges into the new packet after the initialization.

  Testbench: record slot 0 with expected 2, reset, and present one old write for slot 0 on each of ports 0 and 1 as
  soon as they are ready. Read DROPPED until it reads 2, then record slot 0 again with expected 2 and its own two
  writes. The header must carry only the new writes. A second run records slot 0 again in the first cycle after both
  old writes were accepted. The interface allows the old write to merge there, so that run accepts either value and
  checks that the header leaves exactly once.

**Two-entry link write FIFO overflows** (``ROW_MERGING_BUFFER``). A lone domain receives records on five
consecutive edges while its head slots complete in record order. Two link writes for row 0 queue in the FIFO, P0 reads
row 0 on the next edge for the following pop, the FIFO head may not be written, and a third link write arrives with the
FIFO full. Either the record stalls or a link is lost. With row images, the two row-0 writes share one entry and the
third write takes the other.

  Testbench (review case 1 at full size): domains A, B, C and D each hold one complete slot 0, 1, 2 and 3, and E and
  F hold incomplete slots 4 and 5. Send records for D, E and F (slots 6, 7 and 8) on the three cycles in which slots 0
  to 2 pop, then complete everything. ``disp_ready`` must stay high and every domain's headers must leave in record
  order. A second case sends one domain's records on consecutive cycles for slots 0 to 5 with each write presented as
  soon as allowed (expected 1).

**Raw next after an upset** (``HOLD_ON_LINK_ERROR``). Domain A holds slots 0, 1, 2 and 3, and link[1] (slot 2)
takes a single-bit upset that makes it read 3. Slot 0 pops, P1 makes slot 1 the head and puts the raw link 3 into the
lookup register. Without the hold, P0 pops slot 1 in the next cycle with next 3, and P1 then makes slot 3 the head
ahead of slot 2.

  Testbench (review case 2): write INJECT with target 3 and ``bit_a`` 1 (1 reads as 3), then record slots 0, 1, 2 and 3
  for one domain with expected 1. Complete slot 3 first, then 0, then 1 and 2. Headers must leave as 0, 1, 2, 3,
  LINK_CORRECTED must read 1, and slot 3 must be offered as a token only once after it is freed.

**Garbage link of a tail goes into next** (``CHECK_ONLY_WITH_SUCCESSOR``). Domain A holds slots 0 and 1, and
slot 1's link lane was never written. Slot 0 pops, the pop leaves one slot, and P1 takes the garbage lane of slot 1
into the lookup register anyway. A record for A (slot 0 again) arrives on the P1 edge and becomes next, and the lookup
stage would write the garbage link over it on the next edge.

  Testbench (review case 3): after reset, record slot 0 for domain A, complete it, and send a record for domain B
  (slot 1) in the cycle after slot 0's P0 read, then one for A (slot 2). Repeat with the record for A in the same
  cycle as the pop. No LINK counter may move and every header must leave once, in order. The gate-level run starts
  from random SRAM contents, which is where the garbage lane matters.

The fixed models find no error.

Decisions
---------

* A data record never waits behind a configuration packet. ``disp_ready`` is computed from the next state, so it is
  already low on the edge after a second configuration packet is taken while the answer register is full.
* A configuration answer enters the egress queue only when an entry is free beyond those reserved for reads in flight.
* The link write that an append posts for the old tail is kept even when P1 pops that tail on the same edge. The slot
  is being freed, its lane is never checked again, and the write keeps the append logic independent of P1.
* When two buffer entries may be written, the older one goes first. A link write never merges into the entry that is
  being written on the same edge, and takes a free entry instead.
* A replay sets the head and ``head_complete`` from the corrected link and clears the replay-pending flag on the same
  edge, so the domain can be picked again one cycle after the replay.
* Old writes after a reset are dropped only when they reach the bank before their slot's new initialization. The
  engines being drained must therefore mean that every old write has passed the merge stage, not only that it was
  accepted. This calls for a change to the Reset section of the Manganite-ROB interface, given below.

The sentence "Engines must therefore be reset or drained before the dispatcher returns its first record after a
reset." should read "Engines must therefore be reset with the block, or the dispatcher must hold its first
record after a reset until the DROPPED register has counted every write that the engines presented after the reset,
because an accepted write can still wait in a skid buffer or bank queue and merge after a new initialization." The
outcome table row for a write left over from before a reset with its slot dispatched again then stands as written.
