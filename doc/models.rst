Protocol models
===============

Two Murphi models check the protocol of the TLB at the smallest size at which requests collide.
The message model covers the miss-merge protocol between ports, banks, the miss-merge table and
the walker, one message at a time. The bank pipeline model covers one set of a bank cycle by
cycle. Both were written and run before the table and bank RTL, and each counterexample they
found is a directed testbench case in ``tests/cases/model_*.txt``.

``make model`` generates each verifier with rumur (Debian package ``rumur``), compiles its C with
``gcc -O2 -mcx16`` and runs it with four threads. A run that takes longer than five minutes, or
that ends with any error, fails. The models are not run in CI.

Message model
-------------

``model/message.m`` describes the miss-merge protocol as messages between agents, with every bank
operation (lookup, fill write, set invalidate) taken as one atomic step that puts its result at
the tail of one ordered channel. That channel is the miss queue, so a fill done can only follow
the misses of lookups that read the set before the fill's write. The bank pipeline model checks
that the bank keeps this promise.

A walk leaves the table into the top's walk station and is later taken by the walker, which reads
the page table as it takes it and hands over one fill for it. An entry is sent, then taken, then
answered. The walker may also hand over fills that nobody asked for, of any block whose walk it
does not hold. Fills and set invalidates reach the table in one order through the top's fill
queue, and each take puts the walk's returned credit into that queue behind every fill already
handed over, so the credit marks the oldest sent walk taken just before the next fill passes. A
fill that passes the table while the entry of its block is taken is that entry's answer. It
carries the answer mark to its fill done, and only a fill done with the mark ends the walk. A
command that has passed the table waits in the bank's output register, which also stands for the
bank's own command queue, and the next command passes only when the register is empty. From the
pass of an entry's answer until the entry leaves draining the entry holds the set, and any other
fill that the bank would write waits in the output register.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - In the model
     - In the design
   * - ports
     - 2, with two parking words on port 0 and one on port 1
     - 8, with 16 parking words each
   * - response credits
     - one for each parking word, so 2 on port 0 and 1 on port 1
     - one for each parking word, 16 per port
   * - banks, sets, ways
     - 1 bank, 1 set of 2 ways
     - 4 banks of 256 sets of 4 ways
   * - blocks and subpages
     - 3 blocks of 2 subpages, all in the one set (blocks 0 and 1 in context 0, block 2 in
       context 1)
     - 16 subpages per 1 MB block
   * - table entries
     - 2
     - 32 (16 to 48)
   * - walk station and fill queue
     - 3 walks, 3 fills or set invalidates plus the returned credits
     - 4 walk credits, a fill queue per bank
   * - page table
     - block 0 maps subpage 0 only, block 1 both, block 2 subpage 1 only
     - --

A port takes a response credit when its request is granted and gets it back when the cluster
takes the response. A lookup that misses keeps its credit while it is parked, on the overflow
list, and through its replays and re-arms, so a replay needs no credit and the allocator always
takes it. A port therefore holds at most as many requests as it has credits, and its response
buffer always has room for a replay's response. We give each port one credit for each parking
word, because a credit beyond the words could never carry a request. With one credit per port,
as before, port 0's second word would never be used and the table could never fill up. With two
credits on every port the run did not fit into five minutes (see Runs).

Requests go to both subpages of block 0 and to subpage 0 of blocks 1 and 2, so a port can merge
onto a walk of another subpage, get a walk fault, fill the table and evict. The walker answers
for the walked subpage and may leave the other subpage out of the fill (a partial fill). A fill
nobody asked for carries the page table's current value for any subset of the subpages, none
included. Software may change a translation of block 0 once, which starts an invalidate of
context 0 that marks the context's entries stale and sends a set invalidate behind the fills
already in the fill queue. The victim of a fill is an invalid way, or either way of a full set,
which covers the pseudo-LRU choice.

The model has five start states, and every state reachable from any of them is checked.

* Both ports take their responses, and the page table stays as it is.
* Both ports take their responses, and the walker sends one fill that nobody asked for.
* Both ports take their responses, and the page table changes.
* Port 0 never takes its responses, and the page table stays as it is.
* Port 1 never takes its responses, and the page table stays as it is.

The second and third have one parking word and one credit less on port 0, so the table is never
full in them. In the last two a stalled port can hold every entry of the table with requests
whose responses it never takes.

Checks
~~~~~~

.. list-table:: What the message model checks
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - Invariants. There is one entry per {ctx, block}. A parked requester belongs to a live
       entry of its block, and only the reading entry is read out, one at a time. Each entry's
       in-flight count equals its replays in flight, in the banks or as misses in the queue.
       Response credits are conserved per port, and every request holds one from its grant
       until the cluster takes its response. A walking entry (sent, taken or answered) has
       exactly one walk on its way, in the station, with the walker or as its own fill or fill
       done, and no walk is on its way without a walking entry.
   * - walker
     - Invariant. The walker holds at most one walk of a {ctx, block}.
   * - data
     - Each request keeps the set of translations it may be given: the page table's value when
       it is accepted, every value the table takes while it waits, and, while an invalidate of
       its context runs, the value that invalidate replaces. A response outside the set is an
       error.
   * - page fault
     - A page fault is given only to a replay of its entry's walked subpage, and only when the
       walker's own fill for that walk marked the subpage not valid.
   * - order
     - When an answer is written, every miss of its block already in the queue is marked. Taking
       that fill done while a marked miss of its block is still queued is an error. Fills nobody
       asked for change no entry, so their fill dones are not checked.
   * - unexpected messages
     - A fill done with the answer mark for an entry that is not answered, an answer mark on a
       fill that is not the walker's answer to the taken walk, a returned credit without a sent
       walk, a replay miss or replay response for an entry that did not replay it, a requester
       left on a drained entry, and a set invalidate without an invalidate are errors.
   * - progress
     - Invariant. Once a written answer has brought a subpage in while a requester of that
       subpage waits in the table (in the miss queue, on the entry's list or in the readout), that
       subpage of the block is not walked again until the requester is answered. A requester
       whose context was invalidated since is released from this. A readout that presents more
       replays than there are parking words is an error. Liveness: from every reachable state
       there is a way to answer every accepted request of each port that takes its responses.
       Rumur also fails on a state with no transition out of it.

The progress invariant is what catches a crowded set. It shows that every requester waiting in
the table sees at most one walk of its subpage that brings the subpage in, so the endless
re-walks of a set with more waiting blocks than ways cannot happen. It does not show that every
request is answered. It says nothing about requesters on the overflow list, about walks answered
not valid or stale (a late requester can see two walks of its subpage), or about a requester that
waits without any walk, for example for a readout. Rumur's liveness is "from every state, some
continuation", so a livelock that some schedule avoids is not reported by it. The bound on
replays per readout covers the livelock of the second design-review case (a missed replay read
again by the readout that is still running).

The two walk-ownership invariants and the check of the answer mark state what the answer rule
provides. With the earlier answer rule (``ANSWER_AFTER_TAKE`` false) they are not checked, so that
the checks at the ports show what goes wrong. In the same way, with the earlier credit rule
(``MISS_KEEPS_CREDIT`` false) the credit invariant counts only lookups in the bank, as that rule
did, so that the progress invariant shows the fault.

Decisions
~~~~~~~~~

Writing the model forced the following rules, which the specification and the table follow.

* Every miss that finds an entry whose fill done has been taken re-arms that entry, whether it is
  new, a retry or a replay. It is linked onto the entry's list, and the entry walks again for the
  first such subpage. The readout takes the entry's whole list when it starts, so the re-armed
  requesters form a new list and the readout ends.
* A miss that arrives between the fill done and the start of the readout is linked late. It is
  read out with the others but replayed without may_fault, because its lookup came after the
  fill's write and the walk may have read the page table before it was accepted.
* An entry sends its re-arm walk, and is freed, only when none of its replays is in flight.
* The stale mark is cleared when the entry's next walk leaves, since that walk reads the page
  table after the change.
* A requester on the overflow list is placed again without a new lookup. While the overflow list
  is not empty, a miss to a new block joins it even if an entry is free, so that the overflow
  list gets the free entries first.
* A request keeps its response credit from its grant until the cluster takes its response, also
  while it is parked or on the overflow list. A replay needs no credit and is never rejected, so
  the table has no retry lists.
* A page-table change counts from the end of the invalidate that follows it. The model's data
  check allows the old translation to a request accepted before that end.
* Only the fill that passes the table after the walk's credit has come back answers the walk, and
  every other fill changes no entry. A miss that finds the entry sent, taken or answered is
  merged.
* The set hold starts when the answer passes the table, not when it is written, because a fill
  of another block may already wait for the bank. A stale answer holds the set too, which costs
  nothing.

Left out
~~~~~~~~

* Operation codes and permissions, which only choose between ok and permission fault in the bank.
* The pbase rule of the fill merge. The model merges per subpage, and whole-word replacement only
  drops subpages, which makes lookups miss more often and never gives a wrong translation.
* More than one bank and set, the SRAM's single port and the cycle timing of the table, whose
  pipeline hazards are left to the testbench.
* The limit of four walk credits (two entries never have more than two walks out), fill credits,
  the throttle, resets, and the limit of 16 parking words per port. The returned credit takes
  effect just before the next fill or set invalidate passes, the latest moment that the rule
  allows. Nothing else in the table tells a taken walk from a sent one, so every earlier moment
  gives the same outcomes.
* More than one fill nobody asked for, and such fills together with a page-table change or a
  stalled port. A fill nobody asked for reads the page table as it is handed over.
* A second page-table change.

Findings
~~~~~~~~

The first version of the re-arm rule sent the new walk as soon as the readout ended. The model
found a replay with may_fault still in flight at that moment: the block was evicted, the re-arm
walk of another subpage came back as a partial fill, and the replay then read the block without
its subpage and answered a page fault for a mapped page (``model_replay_after_refill.txt``). In
the RTL the replay reads the bank a few cycles after it is issued, long before any walk returns,
so this needs the model's freedom of timing, but the rule now holds by construction: an entry
walks again only when its in-flight count is zero.

The model also reproduces, on the rules as first planned, the cases of the design review that
concern the table, and the two faults that the answer rule and the set hold mend. Each was seen
to fail with the rule taken out and to pass with it. The first twelve rows of the table below
were run on the model before walks were taken and fills passed the table in separate steps, and
were not run again.

.. list-table:: Seeded faults, each run with one thread
   :header-rows: 1

   * - Rule taken out
     - Reported as
     - States
     - Scenario
   * - may_fault only for the walked subpage (first review case)
     - data
     - 98,442
     - ``model_merged_subpage_fault.txt``
   * - re-arm walk only with no replay in flight
     - replay miss for an entry that did not replay it
     - 272,537
     - ``model_replay_after_refill.txt``
   * - fill done behind older misses
     - order
     - 19,311
     - ``model_fill_done_order.txt``
   * - re-arm instead of a second entry
     - one entry per block
     - 37,878
     - ``model_miss_after_fill_done.txt``
   * - readout takes the list once (second review case, circling)
     - replays per readout
     - 526,964
     - --
   * - re-arm sets a walk (second review case, orphan)
     - a parked requester belongs to a live entry
     - 98,340
     - --
   * - rejected replay to the retry list (eighth review case)
     - replays per readout
     - 99,541
     - ``model_reject_stops_readout.txt``
   * - overflow list (third review case)
     - deadlock, and liveness with deadlock detection off
     - 198,473 and 3,392,332
     - ``model_full_table.txt``
   * - overflow list looked up again
     - deadlock, and liveness with deadlock detection off
     - 963,070 and 3,514,559
     - --
   * - in-flight count
     - in-flight count invariant
     - 19,822
     - --
   * - entry kept while a replay is in flight
     - replay response for an entry without replays in flight
     - 19,822
     - ``model_free_with_replay_in_flight.txt``
   * - stale mark
     - data
     - 39,965
     - ``model_stale_fill.txt``
   * - set hold (``SET_HOLD`` false)
     - progress invariant
     - 1,439,628
     - --
   * - set hold, no fill nobody asked for (``UNASKED`` 0)
     - progress invariant
     - 1,856,626
     - --
   * - answer only after the take (``ANSWER_AFTER_TAKE`` false)
     - page fault
     - 40,415
     - --
   * - the same, with the page-fault and data checks taken out
     - walker
     - 249,198
     - --
   * - the same, with the walk-ownership invariants kept
     - no walk on its way without a walking entry
     - 13,840
     - --
   * - credit kept through the miss (``MISS_KEEPS_CREDIT`` false)
     - progress invariant
     - 3,987,227
     - ``model_retry_walks_again.txt``
   * - the same, with the credit invariant counting every request
     - credits are conserved
     - 65
     - --
   * - replay issued without waiting for a free credit
     - deadlock (the replay's own request holds its port's only credit)
     - 199,106
     - --
   * - response buffer one entry shorter than the credits, port 0 stalled
     - deadlock (a replay of port 0 waits in the bank, so the entry that port 1's requester
       re-armed never drains)
     - 309,333
     - --

Without the set hold the shortest counterexample uses only the walks. Requester A misses block 0
subpage 0 and C misses block 2, and both walks are taken and answered. Block 0's answer is
written, so A's subpage is brought in, and A is replayed. Block 2's answer is written into the
other way, and then a miss of block 1 takes the entry that block 2 has freed and its answer
replaces block 0. A's replay misses and re-arms the entry, which walks block 0 subpage 0 again.
The same fill order, repeated over every block of a set, is the livelock. With fills nobody asked
for, one such fill of block 2 does the eviction.

When a fill may answer a walk that is only sent, the shortest counterexample is that of the
page walker ports in the specification. Requester A misses block 0 subpage 0 and its walk waits
in the station. The walker hands over a fill of block 0 that marks no subpage valid, which passes
as the answer and is written. A's replay carries may_fault, finds the block without its subpage,
and is answered with a page fault for a mapped page. With the port checks taken out, a second
requester's miss re-arms the entry, which sends a walk of block 0 while the first is still in the
station, and the walker then takes a second walk of the block.

Under the earlier credit rule a lookup gave its credit back when it missed, and a replay needed a
free credit of its port. A replay without one was rejected to the port's retry list and looked
up again later, outside the set hold. With the release of a rejected requester taken out of the
progress invariant, the model found a retried requester that walks again for a subpage that its
answer brought in (2,474,563 states, one thread, with one credit per port). Each rejection costs
at most one such walk, but the rules do not bound the number of rejections of one requester. This
is why a request now keeps its credit until its response is taken.

With ``MISS_KEEPS_CREDIT`` false the model finds the fault again on the progress invariant as it
stands (3,987,227 states and 11,253,205 rules in 227 s, one thread). Requesters A and B of port 0
miss blocks 0 and 1, and C of port 1 sends a lookup of block 0 subpage 0 that stays in the bank.
Block 1 is answered first, B's replay hits and its response waits in port 0's buffer, and B
sends a lookup of block 2, so both of port 0's credits are out. The trace then ends as follows.

.. code-block:: text

   Rule "table takes a fill done"                       block 0 read out, A in the readout
   Rule "readout replays a requester", r: A             no credit, A to port 0's retry list
   Rule "bank looks up", r: B                           block 2 misses
   Rule "table takes a miss"                            B takes the freed entry, walk of block 2
   Rule "walker takes a walk"
   Rule "walker answers a walk", b: 2
   Rule "table passes a fill or set invalidate"
   Rule "bank replaces a way with a fill", w: way 0     block 2 replaces block 0
   Rule "bank looks up", r: C                           block 0 misses
   Rule "table takes a fill done"
   Rule "table takes a miss"                            C walks block 0 subpage 0 while A waits

Under the rule as it stands, B cannot send its lookup of block 2 before the cluster has taken a
response, and A's replay is taken at once and reads the set before any other fill can be written
into it.

Runs
~~~~

The model was cut down until one run fitted into five minutes. The search runs at about 17,000
states per second per thread, and the liveness pass after it runs on one thread at about 33,000
states per second, so the liveness pass takes about two thirds of a run.

.. list-table:: Runs of the message model
   :header-rows: 1

   * - Configuration
     - States
     - Time
     - Result
   * - fill queue of three, a bank queue of three behind the output register, a fill nobody asked
       for in every start state, two page-table changes (four threads)
     - over 50,800,000
     - stopped at 900 s
     - too large
   * - no bank queue, the credit taken just before the next fill, the fill nobody asked for only
       in its own start state with three parking words (four threads)
     - over 25,200,000
     - stopped at 400 s
     - too large
   * - retry lists, one credit per port (four threads)
     - 5,099,383
     - 235 s and 239 s in two runs, of which 74 s search, plus about 13 s to generate and
       compile
     - no error
   * - credit kept until the response is taken, two credits on every port (four threads)
     - about 11,460,000
     - search 185 s, liveness pass stopped at 300 s with 10,800,000 states left
     - too large
   * - as committed, credit kept until the response is taken, one credit for each parking word
       (four threads)
     - 4,124,251 (11,387,588 rules)
     - 185 s and 173 s in two runs, of which 61 to 63 s search, plus about 9 s to generate and
       compile
     - no error


Bank pipeline model
-------------------

The bank pipeline model (``model/pipeline.m``) follows one set of the bank edge by edge: the input
register, the SRAM read, the compare register and the result register, and beside them the engine
with its two-entry command queue, its state from read to write, its copy of the read, the merge and
the write, the pseudo-LRU bits and the registered ``slot_request``. The crossbar partition is played
by its copy of ``slot_request`` and its lookup register, which may hold a lookup in any cycle except
that, while it sees the request, at most three lookups follow each other. The set starts with any
contents that agree with a fixed page table, and one fill (of any shape, or stale) and one set
invalidate arrive in either order whenever the queue has room.

Ghost state carries a reference copy of the set, changed whole at the write by the rule of the
specification, and the page table. The model checks the following, and each check was seen to fail
once on a fault seeded into a copy of the model.

.. list-table::
   :header-rows: 1

   * - Check
     - Seeded fault that broke it
   * - the SRAMs equal the reference in every cycle, so a lookup sees each write whole
     - subentry word of a new block written two cycles after its tag word
   * - every valid subpage holds the page table's frame
     - merge that keeps the stored subpages whatever the fill's ``pbase``
   * - no block in two ways
     - capture that ignores the tag match, with a reference that does the same
   * - a command is written once, and its credit or fill done comes after its write
     - engine that waits for a second write slot; write not recorded for a fill, or for a set
       invalidate
   * - a stale fill writes nothing, and fill dones never outnumber writes
     - stale fill recorded as written; stale fill counted as a done
   * - a lookup that read the set before a write leaves before that fill's done
     - fill done sent at the write edge
   * - a fill leaves an entry whose walked subpage answers as the walk did
     - new block written without its valid bit; merge that drops the fill's subpages
   * - the victim is a free way whenever one exists
     - victim from the pseudo-LRU bits alone
   * - the engine gets a slot within 7 cycles of wanting one
     - ``slot_request`` dropped after the read; a limit of 6 cycles
   * - read data is used only after a read, the write slot only after a write
     - engine that skips its read-busy cycle

With the design as built the model finds no error: 5,128,874 states and 24,916,990 rules in 83
to 87 s with two threads and 270 MB, from rumur's C compiled with ``-O2 -mcx16``. Every seeded
fault gave a counterexample of 3 to 11 edges, and the counterexamples became seven test cases
(``model_pipeline_*`` in tests/cases) for the testbench.

To stay within five minutes the model leaves out: more than two ways (the pseudo-LRU reduces to one
bit), more than two subpages, other sets (a lookup of another set only fills a slot, which the
model's lookups do anyway), offsets, ``op`` and permissions, and the separate ``pbase``, ``kind``
and ``attr`` (folded into one region value, since the rule treats them alike). It does not model the
reset sweep, scan, or the credit's way back through the crossbar partition: a command may arrive as
soon as the queue has room, which allows more than the real credit loop. An invalid way is cleared
whole in the model, where the RTL clears only its valid bit, because nothing reads the rest of an
invalid way. A lookup is represented by its outcome only (miss, page fault, or hit in a way),
because the reference invariant already holds every key of the set.

What we had to decide, and what the RTL does the same way:

* The victim is the lowest invalid way, and the pseudo-LRU choice only for a full set.
* The victim is fixed in the cycle after the fill's read. The next command's read waits until the
  previous command's write has reached the result register, so its victim sees that fill's
  pseudo-LRU update and does not pick the way just written.
* A walk fault on a held block still makes the way most recently used.
* A stale fill takes one empty cycle, for the result slot of its fill done, and no SRAM access.
* The credit of every command, a set invalidate included, pulses in the result slot of its write.
* ``slot_request`` stays up from a command's arrival through its read until its write is issued, and
  also through the write while a second command waits.