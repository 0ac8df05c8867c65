Miss-merge table
================

The miss-merge table (``tlb_mmt``, inside the crossbar partition) turns the misses of the four
banks into walks, one per missing block, and answers every missed request by looking it up again
once its block has been filled. It sees every bank result after the crossbar partition's result
registers (E7), parks each requester in the parking SRAM, and sends replays to the allocator one at
a time. Walks, fills and the invalidate marking pass through it. The rules it
follows were model-checked first (see Protocol models, section Message model).

Structure
---------

.. list-table:: Parts of the table at 32 entries
   :header-rows: 1

   * - Part
     - Contents
     - Flops
   * - miss queue
     - 32 slots of 68 bits in four columns of eight, written up to four per cycle in arrival
       order and taken one per cycle, and a throttle count for each bank
     - 2,225
   * - compare and decision stages
     - one item each (kind, source, parking word, request), the match vector
     - 170
   * - entries
     - {ctx, block} and its bank, walk subpage and op, list head, state, re-arm, stale, written,
       in-flight count
     - 64 per entry
   * - parking words
     - 16-bit free map per port and offered slot in registers
     - 160
   * - readout, overflow
     - readout pointer, fetch and replay registers, eight in-flight entry numbers, head and
       batch of the overflow list
     - about 255
   * - walks
     - four walk credits, walk register, entry numbers of the four walks out in sending order
     - 74
   * - answer marks
     - two marks per bank, in the order of the fills passed to it
     - 16
   * - parking SRAM
     - one ``tlb_sram_128x64``
     - --

An entry is in one of eight states.

.. list-table:: Entry states
   :header-rows: 1

   * - State
     - Meaning
   * - free
     - holds nothing
   * - walk pending
     - has requesters and waits to send its walk (credit, or another entry first)
   * - walk sent
     - its walk has left the table, and the walker has not taken it yet
   * - walking
     - the walker has taken its walk, and no answer has passed
   * - answered
     - its answer has passed toward the bank, and the answer's fill done has not been taken
   * - read pending
     - the answer's fill done has been taken, and it waits for the readout
   * - reading
     - the readout is replaying its list
   * - draining
     - the readout is over, and replays of it are still in flight

The parking SRAM holds one word per parked requester. Port *p* owns words 16\ *p* to 16\ *p* + 15,
so the word's address says the port and the slot, and the word can hold the whole request.

.. list-table:: Parking word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - late: linked after the entry's fill done was taken
   * - 62:56
     - next word of the list (a word that points to itself is the last)
   * - 55:0
     - request (``req_id``, ``ctx``, ``vpn``, ``op``)

Lists are stacks, so linking a requester is one write of its own word, which points to the
previous head. An entry's list is taken whole when its readout starts, and the overflow list is
taken in batches in the same way: a new batch is started only when the last one is used up, so no
word waits behind more than one batch of later words.

Operation
---------

A miss of a lookup granted at E2 reaches the result registers at E7 and is written into the miss
queue at E8. At most one item moves per cycle from the queue head into the compare stage, where
its {ctx, block} is compared with every entry, and then into the decision stage.

The decision stage takes one of these actions.

* A fill done that carries the answer mark makes its answered entry read pending and records
  whether the fill was written. Any other fill done changes no entry.
* A miss that matches an entry that is walk pending, walk sent, walking or answered is merged: its
  word is linked onto the entry's list.
* A miss that matches a read-pending entry is linked with the late mark.
* A miss that matches a reading or draining entry re-arms it: its word is linked onto the entry's
  new list, and the first such miss sets the subpage and op of the next walk.
* A miss that matches nothing takes the lowest free entry, which walks for its subpage, provided
  that the overflow list is empty. Otherwise it is linked onto the overflow list.

A miss needs one SRAM write and waits for it in the decision stage. A miss that follows another
with the same key in the next cycle sees the entry that the first one takes, through a bypass of
the match vector, so a {ctx, block} never has two entries.

The walk sender sends one walk per cycle for a walk-pending entry, while it
holds one of the four walk credits, and clears the entry's stale mark as the walk leaves. The
entry is then walk sent. The walk can still wait in the top's walk queue, where the walker cannot
know of it, so the sender keeps the entry numbers of its walks out in sending order, and each
returned walk credit makes the oldest of them walking. The top returns a walk's credit only after
the walker has taken the walk, and only after every fill that the walker handed over at or before
that edge (see Ordering).

The readout serves one read-pending entry at a time. Both the walk sender and the readout take
the entries in turn, starting after the last one they served. With the lowest entry first, sixteen
requesters that each missed a new block as soon as their last one was answered kept entries 0 to 8
busy, and entry 9 waited for its readout for over 2,000 cycles (bench run test=overflow).

The readout takes the entry's list and reads one word every other cycle into the fetch register
and from there into the replay register, which the allocator sees as ``replay_valid``. A replay
carries ``may_fault`` only if its subpage is the walked one, the fill was written, and the word is
not late. Every requester still holds the response credit of its first lookup, so the allocator
takes every replay, only waiting while the replay's bank is throttled. On ``replay_accept`` the
replay's entry number joins the in-flight list and the entry's in-flight count goes up. When every
word has left the replay register, the entry becomes draining.

Replays come back in the order they were issued, because every bank has the same latency, so the
in-flight list pops once for every replay result. A response lowers the entry's count at once. A
miss lowers it when the decision stage takes it, and re-arms the entry in the same step. A
draining entry with no replay in flight walks again if it was re-armed and is freed otherwise.

The overflow reader reads a word of the overflow batch while an entry is free, and sends it
through the compare and decision stages like a miss, ahead of the queue.

The SRAM does one access per cycle. Parking writes and reads take turns, except that parking
writes go first while the miss queue is more than half full, so the queue can always drain one
item per cycle.

Answers and set hold
~~~~~~~~~~~~~~~~~~~~

A fill (``CMD_FILL`` or ``CMD_FILL_STALE``) that passes the table while the entry of its
{ctx, block} is walking is that entry's answer, and the entry becomes answered. A credit that
reaches the table in the cycle of the fill already counts. Any other fill answers no walk: it is
written as usual, but its fill done changes no entry, and the requesters of a walk-sent or walking
entry keep waiting for their own answer. The table keeps, for each bank, the answer marks of the
fills passed to it in order, and puts each on bit 41 of that fill's done payload as it comes
back.

From its answer until it walks again or is freed, an entry holds its bank and set. A
``CMD_FILL`` that would be written into a held bank and set, other than the holder's own answer,
waits in the partition's output register of that bank until every entry that held the set when
the fill passed has let go. While a bank is held the partition keeps one of the bank's two fill
credits, and while a fill waits it keeps both, so nothing can arrive behind the waiting fill.
Stale fills and set invalidates do not wait themselves, but stay in order behind a waiting fill.

For example, six blocks of one context in one set of one bank are walked at once. The answer of
the first makes its entry hold the set. The next fill of that set waits until the first entry's
requesters have been replayed: those of the walked subpage hit, and the others re-arm the entry,
which walks again for one of their subpages and lets go of the set. Only then is the second fill
written, even if it replaces the first block.

Rules
-----

* ``may_fault`` is set only for a replay of the walked subpage after a written fill, and never for
  a late word.
* A fill is an entry's answer only if it passes the table while the entry is walking. A fill
  that the walker handed over at or before the edge at which it took the walk answers no walk.
  An entry leaves walking only through its own answer, so the walker holds at most one walk of a
  {ctx, block} at a time.
* An entry walks again, or is freed, only when its list is empty and none of its replays is in
  flight. Until then no other fill is written into its bank and set, so every replay reads the
  bank before the block can be replaced.
* A requester holds the response credit of its first lookup until it is answered, so the
  allocator takes every replay and none is deferred. Every requester on an entry's list is
  therefore looked up again within the entry's hold, and one whose subpage the answer brought in
  hits.
* A replay that misses re-arms its own entry, which sends one new walk, for the first re-armed
  subpage, once the readout is over and its replays are back.
* ``throttle`` has one bit for each bank, and the allocator gives a bank whose bit is high no
  lookup, replays included. Each bank owns 8 of the 32 queue slots, and its bit is
  high while those slots could not take the bank's queued items, its lookups in flight, its fill
  dones still due, two more of its lookups and one more fill. The count behind it adds the bank's
  lookups (from its lookup register) and the fills sent to it, and subtracts its responses and
  its items taken, one cycle late.
* A parking word is reserved at grant (``park_take``) and freed by the request's response, of
  any source.
* ``inv_valid`` marks every live entry of ``inv_ctx`` stale in the same cycle, and ``inv_done``
  follows one cycle later.
* A fill (``CMD_FILL``) passes in the cycle it arrives, as ``CMD_FILL_STALE`` if an entry of its
  context that is walk sent, walking or answered is marked stale. This compares the context only,
  so after an invalidate a fill of another block of the same context can be dropped too until the
  stale fills are in. Its requesters then walk once more, which costs time and never a wrong
  answer.

Ordering
--------

All misses and fill dones of one block come from its own bank, which puts them in pipeline
order: the miss of every lookup that read the set before a fill's write comes before that fill's
done. The queue keeps arrival order and the compare and decision stages take one item at a time
in that order, so such a miss is merged onto the entry before its answer's fill done is taken.
A miss that comes after the fill done read the set after the write. It is linked late while the
entry waits for its readout and re-arms the entry after that, so it never gets ``may_fault`` from
that fill.

The top keeps the fills in order with the walks that the walker takes. It sends no fill that it
took after a take before that take's walk credit, and it returns the credit one cycle after the
last fill that it took at or before the take. Both pass one register on entry to the partition, so
the credit reaches the table after every earlier fill has passed it, and no later than the first
later fill, which is taken as the answer in the same cycle. A fill that the walker hands over
before it takes a walk, or at the same edge, therefore never answers that walk. Fills of different
banks can still pass each other between two takes.

Requesters from the overflow list re-enter out of that order. An overflow requester went to the
list before its block had an entry, so any walk it is merged onto was sent after it was accepted,
and it cannot be answered from a fill that read the page table before the request.

Sizes and timing
----------------

.. list-table:: Flops and cells, synthesized for ASAP7 at the slow corner (LVT, no wires)
   :header-rows: 1

   * - ``ENTRIES``
     - Flops
     - Cells, flops and clock gates included
   * - 16
     - 3,930
     - 18,282
   * - 32
     - 5,030
     - 25,267
   * - 48
     - 6,130
     - 32,231

Each entry costs 64 flops in the table, one in the match register and a few more in the readout's
entry mark and the entry numbers, about 69 in all, and about 440 cells. The rest (about 2,800 flops
and 11,300 cells) does not depend on the size, and most of it is the miss queue. These figures
are estimates from a synthesis without placement.

The miss queue is sized so that every bank can run at full hit rate without being throttled.
A lookup counts for its bank from the edge after its lookup register loads (E3) up to the edge
at which its result leaves the result register (E8), so a bank that takes one lookup per cycle
counts 5. When the allocator reads the throttle, which is a flop, the count still lacks the
lookups loaded at this edge and at the next, and a fill that passes the table in this cycle. A
bank may therefore get a lookup only while its count is at most 8 - 3 = 5, and a bank at full
rate just fits. A share of 7 slots, or one more cycle between a grant and its count, would
throttle a single port that streams hits to one bank, so 8 slots for each of the four banks, 32
in all, is the smallest queue that keeps the throttle off at full hit rate.

For example, port 2 streams hits to bank 2 while the seven other ports send misses to banks 0, 1
and 3. Bank 2 counts 5 and keeps its grants. Banks 0, 1 and 3 use at most their own 8 slots
each, and their throttles hold back the rest of the misses until the table has taken some of
their items.

The queue cannot overflow through lookups. A bank that gets a lookup has a count of at most 5,
and the margin of 3 covers the two lookups and the fill that the count lacks. Any further lookup
of the bank is checked in the same way, so the bank's items in the queue and on their way never
take more than its 8 slots through lookups, and the four banks together never more than 32.
Fills are not throttled, because the fill channel has no ready, so for fill dones the bound is
one of rates.
A bank finishes at most one fill in five cycles (a read slot, a write slot and the write's way
to the result register), so the four banks bring at most four fill dones in five cycles. A fill
done leaves the decision stage in the cycle in which it gets there, without a parking write, and
an urgent queue gives every miss its parking write ahead of the SRAM reads.

Without wires the worst path between registers has 172 ps of slack at 909 ps, the SRAM's inputs
254 ps (before its clock is hung 30 to 50 ps early) and its outputs 405 ps. Inputs that come from
registers of the crossbar partition have at least 360 ps, and ``park_take``, which the allocator
decides in the same cycle, may arrive up to about 610 ps after the clock.

The stages are cut so that each cycle holds one wide operation.

* Queue write: the result registers' kinds are ranked and rotated onto the four columns, and each
  slot loads through its own clock gate. A slot's enable is built from the tail and the number of
  arrivals alone (the slot lies fewer than that many slots past the tail), since a gate's enable
  must settle before the gate's own, earlier clock. Built from each arrival's slot, the enables
  missed that check by up to 26 ps after the clock tree.
* Queue read: the head word is selected (8:1 and 4:1) into the compare stage.
* Compare: the 40-bit key against every entry, into the match register.
* Fill pass: the fill's key against every walking entry for the answer, and its bank and set
  against every holding entry for the wait mark of the output register.
* Decision: the matched entry's state and list head, the action, and the SRAM address and data.
* SRAM read: the word (about 220 ps after the clock) goes straight into the fetch register, and
  the bank of the replay and ``may_fault`` are computed on the way to the replay register.
* The throttle and the walk selection are computed from registers only. A bank's count takes
  its lookup register's valid, the fill input register and its result register, and the bank of
  an item taken from the queue one cycle late, so each throttle bit is a flop and reaches the
  allocator early in the cycle. Each queue slot stores the bank whose result wrote it, so the
  pop does not fold the head's block on the way to the count.
* The readout takes its entry's list head one cycle after it starts, so the start does not wait
  for the decision stage.
* The allocator's grant (``park_take``) arrives late in the cycle, so each port's next parking
  word is prepared both for a grant and for none, and the grant only chooses between the two.

The entry keys and the queue slots load rarely, so they sit behind 64 ``tlb_clock_gate`` cells
at 32 entries (one per entry and one per queue slot) and need no hold multiplexers.
