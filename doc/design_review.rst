Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from
the requirements and the plan. A second set of cases came later from a reading of the plan, and
the implementation added its own. Each row gives the failing case, how bad it was, the fix, and
the run that shows the fix holds. Bench runs are named by their plusargs (see the test plan in
doc/verification.rst).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ports 0 and 5 miss one block on subpages 3 and 9. Port 0 walks subpage 3 and port 5 is
       merged. The fill carries only subpage 3, and port 5's replay finds the block without
       subpage 9, so it was given a page fault for a page that was never walked.
     - high
     - The table entry keeps the walked subpage. Only a replay of that subpage, after a written
       fill, may fault. Other replays that miss re-arm the entry and walk their own subpage.
     - message model; bench run ``test=merge``
   * - R2
     - An entry marked stale by an invalidate drops its fill. Its first replay misses and was
       parked again on the entry that was still being read out, with no new walk, so its
       requesters circled for ever.
     - high
     - A replay that misses re-arms its own entry (linked back on, stale mark cleared, one new
       walk after the readout). An entry is freed only with an empty list.
     - message model; bench run ``test=invalidate``
   * - R3
     - With all 32 entries waiting, a miss to a new block at the head of the miss queue waited
       for an entry, and the fill done that would free one was queued behind it.
     - high
     - A new block that finds the table full is parked on an overflow list in the parking SRAM
       and looked up again when an entry frees. Parking words are reserved at grant.
     - message model; bench run ``test=overflow``
   * - R4
     - Tag SRAMs are random after power-up and after scan, and the kit's SRAM model ORs a write
       into the old word, so a zero write never cleared a bit.
     - high
     - Every bank writes zero tag words to all 256 sets after each core reset, with the ports
       not ready until all finish. The SRAM simulation models replace the word on a write.
     - four-state reset simulation; bench run ``test=reset``
   * - R5
     - A handshake output from a flop with a synchronous reset stayed 1 for the first edge of a
       reset, so a request taken at that edge was lost.
     - high
     - Each handshake output is gated after its flop by the asynchronously asserted reset of its
       own domain. ``reg_ack`` also sees ``rst_n`` synchronized into ``clk_reg``.
     - bench run ``test=reset``
   * - R6
     - Back-to-back hits from one port took 12 cycles, because the credit came back only when a
       response left the cluster port and the station turned over once in four cycles.
     - medium
     - The response credit is returned when the response leaves the crossbar partition's buffer,
       and the stations sustain one transfer per cycle (see I1).
     - bench run ``test=latency``
   * - R7
     - SRAMs clocked 50 ps after their launching registers needed about four hold buffers on every
       input, 7 to 13% of a bank's cell area.
     - medium
     - SRAM clock pins are hung 30 to 50 ps ahead of the registers that drive them. The address
       path has about 500 ps of slack to pay for it.
     - bank clock-tree run with hold-buffer share and SRAM clock arrivals (not yet run)
   * - R8
     - A cluster holding its response ready low stopped the in-order readout of a shared entry at
       its own requester, and the table filled behind it.
     - medium
     - A request keeps its response credit until its response leaves the crossbar partition's
       buffer, so every replay is taken at once and the readout goes on (row I10).
     - bench run ``test=stall``
   * - S1
     - Block B holds subpage 0 with pbase P1. A fill for subpage 5 carries pbase P2, and the merge
       kept subpage 0 under P2, so the next hit on subpage 0 returned a wrong frame with status ok.
     - high
     - A fill whose ``pbase``, ``kind`` or ``attr`` differs from the entry's replaces the word and
       drops the old subpages. A fill with no valid subpage leaves a matching entry unchanged.
     - bank pipeline model; bench run ``test=merge``
   * - S2
     - A walk is outstanding when ``rst_n`` alone is pulsed. After the reset a request for another
       subpage of the same block walks again, and the old fill, which carries only ``ctx`` and
       ``block``, answers the new walk with the wrong subpage and gives a false page fault.
     - high
     - An interface rule: the walker discards every walk and pending fill when ``rst_n`` is
       asserted (section Page walker ports of the interface). The bench's walker model does so.
     - bench run ``test=reset``
   * - S3
     - Three clusters hold their response ready low, each with 15 parked misses to different
       blocks. The 45 blocks take all 32 entries, replays without a credit went back onto their
       lists, no entry was ever freed, and a fourth cluster's new miss waited on the overflow list.
     - high
     - A stalled port's requesters hold their credits, so their replays are taken and their
       responses wait in the port's own buffer places, and the entries are freed (row I10). A
       stalled port holds at most 16 requests, and three stalled ports at most 60 blocks.
     - message model; bench run ``test=stall``
   * - S4
     - Port delays had no stated clock reference. Counted from the ``clk`` pin, a cluster output
       had 22 ps left for clock-to-output and the output buffer.
     - medium
     - Every port budget counts from the mean clock arrival at the block's port registers, as the
       sign-off constraints set it. The integration notes state that the clusters' and the
       walker's clocks must arrive at that time, within the top's port skew.
     - sign-off timing at every level (``sdc``, ``clocks``, ``slack``)
   * - S5
     - An overflow requester has no table entry, so its parking word must also hold ``ctx`` and
       ``block``: 66 bits with the planned fields, in a 64-bit SRAM.
     - high
     - Each port owns a fixed group of 16 parking words, so the port is in the address. A word
       holds the whole 56-bit request and a 7-bit next pointer, 63 bits.
     - message model; bench run ``test=overflow``

Findings of the implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A two-entry response station behind a boundary registered on both sides cannot sustain one
       response per cycle. Its ready reaches the crossbar partition's send logic two edges late,
       so three responses can be in flight when it fills.
     - medium
     - The response station holds four entries and returns a credit per entry. The crossbar
       partition starts with four credits per port, which covers the four-cycle loop.
     - bench run ``test=latency``
   * - I2
     - The plan's pipeline table can be read with the bank's result register at cycle 7, which
       makes the hit latency 11.
     - medium
     - The interface fixes one register per edge from E0 (station) to E9 (response station). The
       bank's tag compare and subpage select follow the SRAM read in the same cycle.
     - bench run ``test=latency``
   * - I3
     - A replay that misses must re-arm its entry with its own parking word, but the lookup
       carried no word address.
     - medium
     - The lookup tag carries the source (new, replay or retry), port, ``req_id`` and the
       parking slot, 20 bits. The bank returns it unchanged.
     - message model; bench run ``test=merge``
   * - I4
     - Sixteen requesters on eight ports each miss a new block as soon as their last one is
       answered, with the walker answering in 3 to 12 cycles. The readout and the walk sender
       always took the lowest waiting entry, so entries 0 to 8 kept coming back and port 1's
       request on entry 9 was not answered within 2,000 cycles.
     - high
     - The readout and the walk sender take the waiting entries round robin, from the one after
       the last served, so an entry waits for at most 15 others.
     - bench run ``test=overflow`` (its lanes of back-to-back misses)

   * - I5
     - The specification said that requests of several ports for one bank are served oldest
       first, but the allocator orders ports by age class with ties to the lower port. Port 1
       req_id 0x1e7, taken at cycle 3095, was answered after port 0 req_id 0x171, taken at 3096
       (tests/cases/age_order_in_burst.txt).
     - low
     - The specification now states the age-class order of the document Crossbar partition,
       section Allocator, which keeps each bank's precedence matrix two gate levels deep. The
       requirement of age-fair arbitration still holds, since below 64 cycles of waiting no
       request is passed by one that has waited less than half as long.
     - bench run ``test=latency`` (the half-as-long rule); the opt-in check ``+strict_order``
       of exact age order still fails on this case

   * - I6
     - Six blocks of one context share bank 1, set 0x27, and every port sends eight requests over
       them. Each fill marks only the walked subpage. The readout reached a filled entry only
       after four more fills had gone into the same four-way set, so every replay missed,
       re-armed its entry and walked again: four of 64 requests were answered, and the walks
       never stopped.
     - high
     - An entry holds its bank and set from its answer until its readout is over and its replays
       are back. A fill that would write a held set waits in the crossbar partition's output
       register of that bank, and the partition keeps one of the bank's two fill credits while
       any entry holds a set of the bank, both while a fill waits.
     - message model (progress invariant); bench runs ``test=overflow +then=crowded_set``,
       ``test=random +seed=1 +then=crowded_traffic`` and ``test=evict +then=set_hold``
   * - I7
     - The walker hands over a fill nobody asked for while the walk of that block still waits in
       the top's walk station. The table took it as the walk's answer: a page fault went to a
       mapped subpage that the fill left out, and the old walk went out later beside a new one
       (17 walks outstanding).
     - high
     - An entry's walk counts as taken only once the walker has taken it and every fill that the
       walker handed over before, for every bank, has passed the table. The top counts those
       older fills per bank at each take and returns the walk credit when they are through. Only
       a fill that passes after the take answers the walk, and its fill done carries that mark.
     - message model; bench run ``test=merge +then=early_fill``
   * - I8
     - Port 2 streams hits to bank 2 while the other seven ports send misses to banks 0, 1 and 3.
       The miss queue's throttle stopped grants on every bank, so port 2's hits took 13 cycles.
     - medium
     - Each bank owns 8 of the 32 queue slots and is throttled by its own items alone.
     - bench run ``test=latency +then=hit_throttle``
   * - I9
     - Five blocks of one context share a set of bank 0. Port 0's cluster takes no responses
       while it has a miss of subpage 3 of the first block and twelve hits outstanding. The
       miss's walk brings subpage 3 in, but its replay found no response credit and went to the
       port's retry list, the entry was freed and its hold ended, the fills of the other four
       blocks replaced the block, and the retry walked subpage 3 again.
     - high
     - Fixed with I10.
     - message model (progress invariant); bench run ``test=stall +then=replay_credit``
   * - I10
     - Port 0's cluster takes a response on every tenth edge, and the port sends a new hit as
       soon as one is taken. The replay register took a replay only with two free credits and a
       new request needs one, so the port never held two: the replay of its one miss was
       rejected and its retry never taken, and the miss was never answered.
     - high
     - A request takes its response credit at grant and keeps it through misses, replays and
       walks until its response leaves the buffer. A replay needs no credit and is never
       rejected, and the retry lists are gone. The buffer has 16 places, one for each of the
       port's parking words, so a port holds at most 16 requests.
     - bench run ``test=registers +then=slow_port_miss``; assertions on the response buffer and
       the parking words in every bench run

Review of the set hold and the answer rule
------------------------------------------

The mends of rows I6 and I7 change the miss-merge table's rules, so their first design was
reviewed as the plan was, from the requirements, the plan, the table's document and the
interface alone. The RTL was then read against each finding and the cases were simulated with
directed tests outside the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A fill waits in its bank's one output register while the top still holds the bank's
       second credit. The next command of that bank, sent on that credit, lands on the waiting
       fill and one of them is lost.
     - high
     - The crossbar partition keeps one of the bank's two credits while any entry holds a set
       of that bank, and both while a fill waits, so nothing can arrive behind a waiting fill.
     - assertion in ``tlb_xbar_fill`` in every bench run; directed case of six blocks in one set
       with set invalidates during the holds (outside the bench)
   * - M2
     - The answer of a second entry of the same set passes the table while queued behind a fill
       that waits for the first entry. Each then waits for the other, and the bank's fill
       channel stops for good.
     - high
     - Covered by the fix of M1: no answer can pass the table behind a waiting fill. A waiting
       fill's list of blocking entries is fixed when it passes.
     - same directed case (back-to-back answers, no hang)
   * - M3
     - The first design released the walk credit on one count of fills for all banks. The top
       sends fills out of order across banks, so a fill handed over before the take could still
       pass after it and be taken as the answer, or the real answer could pass too early and be
       lost.
     - high
     - Each take keeps a count of older fills per bank, and only banks that still owe older
       fills may send until the counts are zero.
     - assertion in ``tlb_top_fill``; bench run ``test=merge +then=early_fill``; two directed
       cross-bank cases
   * - M4
     - A replay rejected for want of response credits goes to its port's retry list, outside the
       hold. Once the entry is freed, another fill can evict the block and the retry walks
       again for a subpage that the answer brought in.
     - medium
     - No replay is rejected any more: a request keeps its response credit from grant to
       response (row I10), so every requester is replayed within its entry's hold.
     - message model (progress invariant without the retry exception); bench run
       ``test=stall +then=replay_credit``
   * - M5
     - A hold pauses its bank's fill channel, and the walk-credit gate can pause every bank's
       fills behind it, for the length of a readout.
     - medium
     - None yet. A readout that serves first the entries with a fill waiting on their set
       would shorten the holds.
     - not covered; ``request_wait_max`` of the crowded traffic run shows the cost
   * - M6
     - If the hold ended only once the entry's new walk had left the table, the walk could wait
       for a credit that the held bank keeps.
     - low
     - The hold ends when the entry settles, free or walk pending, before its walk is sent.
     - message model; directed case
   * - M7
     - The interface said nothing of a fill handed over at the same edge as the take.
     - low
     - The interface, section Page walker ports, says such a fill answers no walk.
     - --

Review of the response-credit rule
----------------------------------

The rule of row I10 changes the allocator's credit rules, so it was reviewed in the same way,
from the requirements, the plan and the documents of the crossbar partition and the table as they
stood before it, with the new RTL, the bench and the message model at hand. The reviewer ran the
bench, the reset check and the model, and directed probes in copies of the bench. The design had
eight places per port when it was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Port 2 has *m* misses waiting with their fills held and streams 40 hits to bank 2 with
       response ready at 1. A waiting miss keeps its credit, and a hit's credit comes back after
       7 cycles, so with eight places the hits took 11, 14, 16, 25 and 46 cycles at *m* = 2, 3,
       4, 6 and 7, and none was answered at 8. With ten places they took 11 cycles at *m* = 4
       and 16 at 6. Before the rule the same curve started at ten waiting misses.
     - medium
     - The buffer has 16 places, one for each parking word, so hits keep 10 cycles with up to
       nine misses waiting, as before the rule. The interface (Hit latency) states the bound and
       the rate beyond it.
     - bench run ``test=latency +then=hit_throttle`` (hits under nine and under eleven waiting
       misses)
   * - C2
     - The documents, the message model and ``test=stall`` still described 16 requests per
       port, retries and credits returned with a miss.
     - medium
     - Brought to the new rule; ``test=stall`` expects fourteen requests answered for each
       stalled port.
     - bench run ``test=stall``
   * - C3
     - With eight credits, at most 8 of each port's 16 parking words were ever in use, and half
       of each free map and its search served nothing.
     - low
     - Each port has one credit for each of its 16 words, so every word of the parking SRAM is
       in use.
     - assertion on the parking words in every bench run

Checked and not a fault
-----------------------

The first review also recomputed the outlines, pin densities, the hit path, the clock budget, the
top's IR drop, the SLVT share and the layers, and found them within their limits. Hold across
partition boundaries at the fast corner came out within about 5 ps of zero with a 0 ps minimum
input delay. Partition inputs now take a minimum delay of -20 ps and outputs -40 ps, which
covers the 40 ps window between neighbouring port registers and the derate on both branches
(Partition port budgets, Hold). Flat timing at the fast corner checks the real window.
