Crossbar partition
==================

The crossbar partition ``tlb_xbar`` sits between the top's stations and the four banks. Its
allocator side, described here, takes requests from eight port queues, gives each bank at most
one lookup per cycle, and carries the banks' responses back through a buffer per port. The
miss-merge table ``tlb_mmt`` shares the partition and has its own document. It sees every bank
result, reserves the parking words, throttles the allocator and offers replays, and the fill, walk and invalidate channels pass through it.

Every signal that crosses the partition's edge is registered on this side, and every flow across
it is paced by credits. ``rst_n`` is registered once on entry, and that copy resets the whole
partition, the table included.

.. list-table:: Units of the allocator side
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Storage
   * - port queue
     - ``tlb_xbar_port``
     - 8
     - four requests of 56 bits, arrival register, entry state, candidate per bank
   * - allocator
     - ``tlb_xbar_alloc``
     - 1
     - slot-hole counters
   * - replay register
     - ``tlb_xbar_replay``
     - 1
     - one replay of 67 bits, its port and bank decoded
   * - lookup register (E2)
     - ``tlb_xbar_lookup``
     - 4
     - one lookup of 67 bits
   * - response path
     - ``tlb_xbar_response``
     - 8
     - 16 responses of 48 bits, response register (E8), credit counts
   * - fill channel
     - ``tlb_xbar_fill``
     - 1
     - input register, an output register for each bank with its wait mark, fill credits kept
   * - result registers (E7), walks, invalidate, events
     - ``tlb_xbar``
     - 1
     - four results of 68 bits, one walk, event counts

Hit path
--------

A hit spends two cycles in the partition, E1 to E2 on the way in and E7 to E8 on the way out.

#. At E1 the request is written into a free entry of its port's queue and its valid bit into the
   arrival register. From then on the entry takes part in allocation.
#. At E2 the allocator's choice is loaded into the bank's lookup register, and the port's request
   credit register pulses.
#. At E7 the bank's result is loaded into the result register. A response goes to its port's
   response path; a miss and a fill done go to the table. The table also sees every response,
   which frees its parking word.
#. At E8 the response is loaded into the response register toward the station if the port's
   buffer is empty and the station has room, and into the buffer otherwise.

The buffer entry at the write pointer and the response register load whenever a response for
the port is in the result registers, whether it is pushed or sent or not, because the entry is
free and the register's data count only with ``rsp_valid``. Their clock enables therefore do not
wait for the station credit, a partition input that arrives late in the cycle. With the credit in
the enables, 34 of the 72 response gates needed delay buffers in their clocks after the clock
tree, and the worst still missed its clock-gating check by 86 ps.

A single port that streams one hit per cycle to any banks therefore keeps the 10-cycle hit
latency on every request.

Port queues
-----------

Each port has four entries. At E1 a request's 56 data bits are written straight into the
port's free entry, and its valid bit, bank and entry number into a small arrival register, so
only flops stand behind the port's pins. The free entry loads the port's data at every edge, and
the arrival register says whether they were a request, which keeps the entry's clock enable on
flops too. From E1 on the arrival takes part in allocation as the youngest entry of its port,
so a request written at E1 can be in a lookup register at E2.

The entries are enough without a separate input register because of the request credits. The
station sends only with a credit, and a credit comes back only when its entry has been granted,
so at most four requests are ever held or on their way. The free entry for the next edge is
chosen among the entries empty now and apart from the current free one, which the request of
this edge may fill. When no such entry exists, the queue holds three requests, and the credits
allow at most one more over this edge and the next, so keeping the current free entry is safe.
An occupied entry never loads, even while it is the free one.

Entries are kept in arrival order by a six-bit age matrix, and each entry counts the cycles it
has waited, up to 63. For every bank the queue keeps in registers its oldest held entry (one-hot),
whether there is one, and that entry's age class. The classes are a thermometer of the waiting
time with steps at 1, 2, 4, 8, 16 and 32 cycles. The allocator sees the held candidate or, for a
bank without one, the arrival, which costs one gate. The next values of these registers are
prepared from registers only and chosen at the end of the cycle by the grant: when a bank's
candidate is granted, the second oldest held entry takes its place, or else the arrival.

Allocator
---------

The allocator matches ports to banks in one cycle, between E1 and E2.

A request of port *p* for bank *b* takes part when all of the following hold.

* The port holds a response credit.
* No replay of port *p* is in the replay register.
* Bank *b* has raised ``init_done``, is not held for a slot hole, its ``throttle`` bit is low,
  and the replay register holds no replay for bank *b*.

A bank whose ``throttle`` bit is high gets nothing, not even the held replay, while the other
banks go on as before.

A replay offered by the table is taken into the allocator's own replay register in the cycle it
is offered (``replay_accept``) when that register is empty and the ``throttle`` bit of the
replay's bank is low. Otherwise it waits in the table. A replay needs no response credit, because
its requester still holds the one that its first lookup took (see Response credits). The port and
bank of the taken replay are decoded into flops on the way in, and in the following cycles it
goes to its bank as soon as the bank is open, ahead of new requests. While it is held, its port
and its bank take no new request, whether it goes or not, so the replay's own decision is not on
the request path. A replay is thus issued one cycle after the table offers it, and the table can
offer the next one in the cycle after that, which is the rate of its readout.

New requests are matched in two passes.

#. Each bank picks the port whose oldest entry for it has the highest age class, and among equal
   classes the lowest port number. Each port that is picked by several banks accepts the bank of
   its oldest entry, by its own age matrix.
#. Each bank whose pick was declined picks again among the ports that were not picked at all in
   the first pass, by the same rule, and each port accepts as before.

For example, suppose ports 2 and 5 both have entries for banks 0 and 1, port 2's are older, and
port 5 also has one for bank 3. In the first pass banks 0 and 1 both pick port 2, which accepts
bank 0 if its entry for bank 0 is the older one, and bank 3 picks port 5. Bank 1 is then free,
but port 5 was picked in the first pass, so bank 1 stays empty in this cycle.

Ports compare by class so that each bank needs only a pairwise precedence matrix of its eight
candidates, two gate levels deep, which both passes share. Within a class the lower port wins.
An entry that has waited 32 cycles is in the top class and can then be passed only by entries of
lower ports that have also waited 32 cycles, which happens only while its bank is overloaded for
that long. Within a port the order is exact.

A grant removes the entry from its queue, pulses the port's request credit, takes a response
credit, pulses ``park_take`` and puts ``park_slot`` into the lookup's tag. The tag is
``lookup_tag_t`` with the source (new or replay), the port, ``req_id`` and the parking word. A
replay carries the table's own tag and ``may_fault``. A port that is
picked at all accepts exactly one pick, so whether a port was granted is known from the picks
alone, and the credits, ``park_take`` and the request credit do not wait for the acceptances.

The lookup register of a bank loads the replay, the port picked in the first pass if that pick
was accepted, or the port picked in the second pass. At most one of them is there, so the data
are merged by a plain OR. A second-pass pick that its port declines leaves the lookup invalid,
which is why the data need not wait for the second acceptance.

Slot holes
~~~~~~~~~~

A bank's read-modify-write engine raises ``slot_request`` when it needs a cycle without a lookup.
For each bank the allocator counts the cycles in a row in which the registered request was seen
and the bank still got a lookup, and after three of them it allocates nothing to that bank for
one cycle. The count is kept from the lookup register's valid and the previous cycle's request,
so no late decision feeds it. A bank whose request is seen in cycle *n* therefore gets an empty
lookup register at one of the edges *n* + 1 to *n* + 4, and at least one in every four while the
request stays up. Counted from the bank's own flop, the first empty cycle reaches its input
register within six cycles. Natural holes count too, so under light load no lookup is held back.

Credits
-------

.. list-table:: Credit loops of the allocator side
   :header-rows: 1

   * - Credit
     - Count
     - Taken
     - Returned
     - Loop
   * - request, per port
     - 4, held by the top
     - when the station sends (E0)
     - pulse from a register at the grant (E2); the station sends with it from E4
     - 4 cycles
   * - response, per port
     - 16, held by the allocator
     - at the grant of a new request
     - at E8 when the request's response leaves the buffer or bypasses it, after any number of
       misses and replays
     - 7 cycles for a hit
   * - station, per port
     - 4, held by the response path
     - when the response register loads (E8)
     - top's pulse after the cluster takes the response (E10), registered at E11 and counted
       in that cycle
     - 4 cycles
   * - parking word, per port
     - 16, held by the table, one for each response credit
     - at the grant of a new request
     - when the request's response comes back (E7)
     - --
   * - fill, per bank
     - 2, held by the top
     - by the top
     - the bank's pulse, passed back through one register, but one is kept while a table entry
       holds a set of the bank, and both while a fill waits
     - --
   * - walk
     - 4, held by the table
     - by the table
     - the top's pulse, registered on entry, once the walker has taken the walk and every fill
       handed over until then has been sent
     - --

A request keeps its response credit from its grant until its response leaves the buffer, through
any misses, replays and walks in between. A port thus holds at most 16 requests, each with a
place of its own in the buffer, so the buffer never overflows, every replay can be issued at once,
and a cluster that stops taking responses stalls only its own port. Each port has one parking word
for each credit, so a grant always finds a free word. Because the bank latency is fixed and each
port gets at most one grant per cycle, no two results for one port reach the result registers in
the same cycle, replays included.

A port has 16 credits, one for each of its parking words. A hit's credit comes back 7 cycles
after its grant, so seven credits keep a port at one hit per cycle, and a port streams hits at
that rate while up to nine of its requests wait for walks. With *m* waiting it gets
(16 - *m*)/7 grants per cycle. The other ports are not affected.

For example, port 0's cluster stops taking responses while one of its requests waits for a walk.
Its hits fill the station's four places and 15 of the buffer's 16, and port 0 gets no further
grant. When the walk's fill is written, the entry's readout replays the parked request at once,
its response takes the last place in the buffer, and the entry is freed as usual. The other
ports see no difference.

Fills, walks and invalidates
----------------------------

A fill or set invalidate from the top is registered on entry, passes through the table, which turns
a fill for a stale entry into ``CMD_FILL_STALE``, and is registered again toward its bank. Each bank
has its own output register of 170 bits next to its pins, clock-gated and loaded only with a command
for that bank, because one register for all four could not reach pins on both sides of the partition
within the output budget. A fill for a bank and set that another table entry holds (see Miss-merge
table, section Answers and set hold) waits in that register, with a mark of one bit per table entry
it waits for, and is handed to the bank in the cycle after the last of them lets go. The bank's
credits that come back meanwhile are kept, and returned after the fill has gone. Whether to return a
credit is prepared from flops for a credit and for none, and the bank's pulse only chooses between
the two on its way into the one register. The top sends only after ``init_done``, so no command
reaches a bank before its own ``init_done``. Walks from the table leave through a registered output.
``inv_valid`` and ``inv_ctx`` are registered on entry and ``inv_done`` on exit. ``event_hits`` and
``event_misses`` count the responses and misses in the result registers and are registered.
``init_done`` is the registered AND of the banks' ``init_done``, low while the partition is in
reset.

Size and timing
---------------

.. list-table:: Flops of the allocator side
   :header-rows: 1

   * - Unit
     - Flops
     - Of them clock-gated
   * - port queues
     - 2,608
     - 1,792 (entry data)
   * - response paths
     - 6,904
     - 6,528 (buffers and response registers)
   * - lookup and result registers, bank inputs
     - 556
     - none
   * - replay register
     - 80
     - 79
   * - fill channel
     - 945
     - 850
   * - walks, invalidate, events, credits and the rest
     - 92
     - 48 (walk data)
   * - total
     - 11,185
     - 9,297

A synthesis of this side alone with the flow's settings gives about 30,000 cells before placement
adds its buffers. The request crossbar toward the banks takes about two fifths of the logic, the
response paths about a quarter and the port queues about a fifth. In the crossbar, each port's
oldest entry for a bank is chosen early by the registered candidate, and each lookup register then
selects among the eight ports' lanes by the late picks, once for each pass. Toward the ports, each
response path takes its response from the four result registers and reads its buffer.

The allocation path is the longest in the partition. It starts from flops only (arrival
registers, candidates, classes, credits, the replay register and the table's registers), and the
precedence matrices are ready after two gate levels. The first pass, its acceptance, the second
pass and the lookup data select follow, about twenty levels in all. Every path from a port of the
partition goes straight into a flop or through one gate.
