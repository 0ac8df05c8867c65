Gurk-TLB interface
==================

The Gurk-TLB translates 64 KB pages for the L1 TLBs of the eight shader clusters. Each
cluster port takes a request with a context and a virtual page number and, some cycles later,
returns a response with the physical frame, the page's attributes and its compression kind.
Requests that miss are merged per 1 MB virtual block, one walk per block is sent to the page
walker, and the walker's fill is written into the TLB before the waiting requests are answered.
This document states what can be seen at the ports and registers of ``gurk_tlb`` and at the
ports of its two hardened partitions, ``tlb_xbar`` and ``tlb_bank``. It is the reference for the
testbench and its reference model. In every format and port table, fields are listed from the most
significant bit down.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 909 ps (1.1 GHz). Every port except the register port is timed by it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Released inside through a two-flop
       synchronizer.
   * - ``clk_reg``
     - in
     - Register-port clock, 5 ns (200 MHz), asynchronous to ``clk``. Only the register port uses
       it, and it may be stopped while no register access is in progress. The core and the other
       ports work with it stopped from power-up.
   * - ``rst_reg_n``
     - in
     - Register-port reset, active low, asynchronous assertion, synchronized release.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``test_mode``
     - in
     - Test mode. Bypasses the reset synchronizers so that scan controls the resets. Held at 0
       in functional operation.
   * - ``scan_in[60:0]``, ``scan_out[60:0]``
     - in, out
     - Scan chains. Chains 0 to 31 are the banks' (eight each, bank 0 first), 32 to 51 the
       crossbar partition's, 52 to 59 the top's own core chains and 60 the register-port chain.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
     - Fields
   * - request
     - 56
     - ``req_id[9:0]``, ``ctx[11:0]``, ``vpn[31:0]`` (VA[47:16]), ``op[1:0]``
   * - response
     - 48
     - ``req_id[9:0]``, ``status[1:0]``, ``kind[7:0]``, ``attr[3:0]``, ``pfn[23:0]`` (PA[39:16])
   * - walk request
     - 48
     - ``ctx[11:0]``, ``block[27:0]`` (VA[47:20]), ``subpage[3:0]``, ``op[1:0]``, reserved[1:0] (0)
   * - fill
     - 168
     - ``ctx[11:0]``, ``block[27:0]``, then a subentry word of 128 bits

A block's bank is the XOR of the fourteen 2-bit fields of ``block[27:0]``, and its set within the
bank is ``block[9:2]``.

``op`` is 0 read, 1 write, 2 atomic and 3 prefetch. ``status`` is 0 ok, 1 page fault and 2
permission fault; 3 is never returned. The block of a request is ``vpn[31:4]`` and its subpage
``vpn[3:0]``.

The subentry word describes a whole 1 MB block. Bits [127:32] hold 16 subpage fields of six bits,
subpage 15 at the top (subpage *s* in bits [37+6s:32+6s]); each is a valid bit followed by a 5-bit
frame offset. Below them are ``pbase[18:0]`` (PA[39:21], bits [31:13]), ``kind[7:0]`` (bits
[12:5]), ``attr[3:0]`` (bits [4:1]) and a reserved bit (bit 0, ignored). The physical frame of
subpage *s* is ``{pbase, offset[s]}``.

``attr`` bit 0 allows reads, bit 1 writes and bit 2 atomics. Bit 3 has no meaning to the TLB and is
returned as stored.

Cluster ports
-------------

There are eight cluster ports, numbered 0 to 7. Port *p* uses bit *p* of each valid and ready
vector and bits [56p+55:56p] of ``cluster_req_data`` or [48p+47:48p] of ``cluster_rsp_data``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cluster_req_valid[7:0]``
     - in
     - A request is offered.
   * - ``cluster_req_ready[7:0]``
     - out
     - The TLB takes the request at an edge where valid and ready are both 1.
   * - ``cluster_req_data[447:0]``
     - in
     - Requests, 56 bits each.
   * - ``cluster_rsp_valid[7:0]``
     - out
     - A response is offered.
   * - ``cluster_rsp_ready[7:0]``
     - in
     - The cluster takes the response at an edge where valid and ready are both 1.
   * - ``cluster_rsp_data[383:0]``
     - out
     - Responses, 48 bits each.

Both directions are valid/ready handshakes. A valid that has been raised stays up, with its data
unchanged, until the transfer. ``cluster_req_ready`` and ``cluster_rsp_valid`` come straight
from flops (gated only by reset, see Resets), so neither depends on the cluster's inputs in the
same cycle. With ``cluster_rsp_ready`` held at 1, every port can take one request per cycle
for as long as its responses flow.

Every accepted request gets exactly one response on the same port. Responses of one port may
leave in any order, and the cluster matches them by ``req_id``. The cluster must not reuse a
``req_id`` on a port while a request with that ``req_id`` is still unanswered on that port.
Inside, each port has room for 16 requests that are being looked up, wait for a walk or wait
in the port's response buffer, and for four more responses in its station. When they are all in
use, the port's queue fills and ``cluster_req_ready`` goes to 0 until the cluster takes a
response.

Response contents
~~~~~~~~~~~~~~~~~

A response is computed from the entry of the request's ``{ctx, block}`` as it stands when the
request's lookup reads it.

.. list-table::
   :header-rows: 1

   * - Entry state for the request's subpage
     - ``status``
     - ``kind``, ``attr``
     - ``pfn``
   * - valid, and ``attr`` allows ``op`` (prefetch is always allowed)
     - ok
     - the entry's
     - ``{pbase, offset}``
   * - valid, and ``attr`` does not allow ``op``
     - permission fault
     - the entry's
     - 0
   * - the walk of this subpage returned it not valid
     - page fault
     - 0
     - 0

A request whose block or subpage is not in the TLB is held until a walk has brought it in. It is
then looked up again and answered by the table above. A page fault is only ever returned to a
request whose own subpage was the one walked and was returned not valid by that walk; a request
that was merged onto a walk of another subpage of the same block is never given a page fault by
that walk, and instead causes a walk of its own subpage.

Hit latency
~~~~~~~~~~~

A request that hits, without a conflict for its bank, is answered with a latency of exactly 10
cycles, counted from the edge that accepts the request to the earliest edge at which its
response can be accepted. This holds for every request of a port that streams one request per
cycle to resident blocks in any banks, while ``cluster_rsp_ready`` is 1 and at most nine of the
port's earlier requests wait for walks. A request that waits for a walk keeps its place in the
port, so with *m* more than nine such requests the port accepts only (16 - *m*) requests in
every 7 cycles, and its hits are answered later by the time they wait for a place. With uniformly
spread addresses to resident blocks from all eight ports, the TLB sustains at least 3.2 hits per
cycle.

Requests of several ports for one bank in the same cycle are served one per cycle, so all but one
of them wait. With ``cluster_rsp_ready`` at 1, a hit that waited *w* cycles for its bank is
answered in exactly 10 + *w* cycles, so the order of service can be seen at the ports. Within one
port, requests for a bank are served in the order they were taken. Ports are ordered by the age
class of their oldest request for the bank, and equal classes go to the lower port number. A
request's wait counts from the edge after the port accepts it, when it reaches the port's queue
in the crossbar partition. A request that finds four of its port's requests in that queue waits in
the top's station first, and that time does not count. A request that has waited at least 1, 2,
4, 8, 16 or 32 cycles is in class 2, 3, 4, 5, 6 or 7, and one that has waited less is in class 1.
A request that has waited less than 64 cycles is therefore never passed by one that has waited
less than half as long, but a younger request of a lower port can go first within a class.

For example, port 0 offers two requests for one bank at edges *n* and *n* + 1, and ports 1 and 2
one each at edge *n*. The grants go to port 0, port 1, port 2 and port 0 again. At the third grant
port 2 has waited 2 cycles (class 3) and port 0's second request 1 cycle (class 2).

Page walker ports
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``walker_req_valid``
     - out
     - A walk request is offered (from a flop).
   * - ``walker_req_ready``
     - in
     - The walker takes the walk at an edge where valid and ready are both 1.
   * - ``walker_req_data[47:0]``
     - out
     - Walk request: ``ctx``, ``block``, the walked ``subpage`` and the ``op`` of the request
       that caused the walk.
   * - ``walker_fill_valid``
     - in
     - A fill is offered.
   * - ``walker_fill_ready``
     - out
     - The TLB takes the fill at an edge where valid and ready are both 1 (from a flop).
   * - ``walker_fill_data[167:0]``
     - in
     - Fill: ``ctx``, ``block`` and a subentry word.

Both handshakes follow the cluster ports' rule: a valid that has been raised stays up, with its
data unchanged, until the transfer.

The TLB sends at most one walk at a time for each ``{ctx, block}``. The walker answers each walk
with exactly one fill of the same ``{ctx, block}``, in any order relative to other walks, and may
also send fills that nobody asked for. Fills carry no walk identity, so a fill that the walker
hands over while it holds a walk of the same ``{ctx, block}`` is that walk's answer, and the
walker sends no fill nobody asked for of a block whose walk it holds. A fill handed over before
the walker takes a walk, or at the same edge, answers no walk.

A fill always answers for the walked subpage: its valid bit 1 maps that subpage, and 0 means that
it is not mapped. Any other subpage with valid 0 is simply not part of the fill. A fill with valid
1 for several subpages maps all of them.

A fill is written into the bank of its block as follows.

* If the block is held, with the same ``pbase``, ``kind`` and ``attr``, the subpages that the fill
  marks valid are written and the others are kept.
* If the block is held with another ``pbase``, ``kind`` or ``attr`` and the fill marks a subpage
  valid, the entry takes the fill's word, and the subpages it held before are dropped. They are
  walked again when next asked for.
* If the block is held and the fill marks no subpage valid, the entry is left as it was.
* If the block is not held, it takes the lowest-numbered invalid way of its set, or the least
  recently used way when all four are valid, even when the fill marks no subpage valid, so that
  the waiting request can be given its page fault. The way becomes the most recently used.

A hit (status ok or permission fault) and every written fill make their way the most recently
used, a fill with no valid subpage on a held block included. Replacement is a tree pseudo-LRU over
the four ways of a set, so "least recently used" is the tree's choice, not an exact order. Each set
has three bits, cleared by the reset sweep. Bit 0 selects the half that holds the victim (0 for
ways 0 and 1), bit 1 the victim within ways 0 and 1, and bit 2 the victim within ways 2 and 3. A
use of way *w* sets bit 0 to the other half and the bit of its own half to the other way of that
half, and leaves the third bit alone. Page faults, misses and set invalidates change no bit.

The bits are updated in the bank's result cycle, four cycles after the lookup leaves the crossbar
partition, and a fill's victim is taken from them in the cycle after its read. So the victim can be
predicted exactly from the order of hits and fills only when no hit to the same set is within a few
cycles of the fill. For example, after fills into ways 0, 1, 2 and 3 of a cleared set and hits on
ways 2 and then 0, the next new block replaces way 3 and the one after it way 1.

A walk that is pending when an invalidate of its context starts is made stale (see Invalidate by
context). While a stale walk of a context is pending, no fill of that context is written, for any
block, and the waiting requests of such a fill are looked up again and walk again. The check is by
context rather than by block, so an invalidate can cause a few extra walks, never a wrong answer.

When ``rst_n`` is asserted, the walker must discard every walk it has taken and every fill it has
not yet handed over. The TLB forgets them too, and a fill of an old walk after the reset would be
taken as the answer to a new walk of the same block.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, in the ``clk_reg`` domain.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[11:0]``
     - in
     - Byte address of a 32-bit register.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge (from a flop).
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is 1 (from a flop).

The port uses a four-phase handshake. The requester raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds them until ``reg_ack`` rises. The access is then done,
and ``reg_rdata`` holds the read data. The requester drops ``reg_req``, and ``reg_ack`` falls
after it. A new request may start once ``reg_ack`` is 0. An access takes a few ``clk_reg`` cycles,
because ``reg_req`` and ``reg_ack`` cross between the two clocks through synchronizers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CONTROL
     - read/write
     - [0] counters enabled (1 after reset). [1] write 1 to clear all counters (reads 0).
   * - 0x004
     - INV_CTX
     - read/write
     - [11:0] context (0 after a core reset). A write starts invalidate-by-context for that
       context, unless one is already running, in which case the write is ignored entirely.
   * - 0x008
     - STATUS
     - read only
     - [0] initialized (the TLB takes requests), [1] invalidate running, [2] invalidate done
       (set at the end of a sequence and cleared by the write that starts the next).
   * - 0x010
     - HITS
     - read only
     - Lookups answered from a bank with a response of any status.
   * - 0x014
     - MISSES
     - read only
     - Lookups that missed, looked-up-again requests included.
   * - 0x018
     - WALKS
     - read only
     - Walk requests taken by the walker.
   * - 0x01C
     - FILLS
     - read only
     - Fills taken from the walker.

Other addresses read 0, and writes to them are ignored. Unused register bits read 0. The
counters are 32 bits wide, wrap, count only while CONTROL[0] is 1, and are cleared by a core
reset. Because the counters are sampled on the core clock, a read returns a value from the
access's own cycles, not an exact snapshot of every counter together.

Invalidate by context
---------------------

Software changes a context's page table and then writes the context to INV_CTX. The TLB first
marks every pending walk of that context as stale, and then clears, in every set of every bank,
each way that belongs to that context. The sweep sends 256 set invalidates to each of the four
banks over one channel, so it takes at least 1,024 cycles of ``clk``, and a few thousand when
fills and lookups are busy. STATUS[1] is 1 while it runs, and STATUS[2] is set at its end.

* A request accepted after STATUS[2] is seen set never gets a translation of that context
  that was in the TLB, or on its way from the walker, before the invalidate started.
* A request accepted before that may get either the old or the new translation.
* Requests of other contexts are not affected, apart from the bank slots that the sweep uses.

Fills that arrive during the sweep are written in order with the set invalidates, so a fill
that was already on its way to a bank when the sweep reached its set is cleared by the sweep.

Meeting on one address or resource
----------------------------------

* **Several misses to one block.** The first miss of a ``{ctx, block}`` walks its own subpage,
  and later misses to the same block, from any port, wait for that walk. When the fill is
  written, all of them are looked up again, in any order. Those whose subpage the fill brought
  in are answered, and each of the others causes at most one further walk, for the first such
  subpage, so several subpages may be walked one after the other.
* **Two contexts, one block.** ``{ctx, block}`` is the key everywhere, so two contexts with the
  same virtual block are two entries and two walks.
* **A lookup and a fill on one set.** A lookup reads the whole set either before or after a
  fill's write, never half of it. It answers on what it read. A lookup that missed before the
  write is looked up again after it.
* **Two fills of one block.** They are written one after the other in the order in which the
  walker handed them over. Each applies the rules above to what the previous one left.
* **A fill and a set invalidate on one set.** They are done in the order in which they reached
  the bank's channel, and the channel keeps the order in which the top took them.
* **More missing blocks than walk entries.** The TLB tracks 16 missing blocks, so at most 16 walks
  are outstanding. A miss to a 17th block waits without blocking anything else, and is looked up
  again when an entry frees.
* **A cluster that stops taking responses.** Its own requests wait. Other ports keep their hits
  and misses flowing. The stalled port's waiting requests take none of the 16 walk entries away
from the others for longer than their walks last.

Resets
------

A core reset (``rst_n``) empties every queue, table and pipeline of the core and clears the
counters, but not the register port's own state. While ``rst_n`` is 0, and after it until every
bank has cleared its tag memory, ``cluster_req_ready`` and ``walker_fill_ready`` are 0, and
``cluster_rsp_valid`` and ``walker_req_valid`` are 0. Both readies rise 264 cycles of ``clk``
after the release of ``rst_n``. All four go to 0 as soon as ``rst_n`` falls, even between clock
edges, because each is gated after its flop by the asynchronously asserted reset. STATUS[0] reads 1 once the TLB takes requests again.

* Requests accepted before the reset are never answered. The clusters must drop them.
* Walks taken by the walker before the reset are forgotten, and the walker must discard them
  and their fills (see Page walker ports).
* A register access that was in progress is carried out again after the core leaves reset,
  and ``reg_ack`` rises only then. A write that was already done before the reset is done a
  second time, which is harmless for every register.
* A request can be accepted in the first cycle in which ``cluster_req_ready`` is 1 again, and it
  sees a TLB with no valid entry.

A register-port reset (``rst_reg_n``) alone clears only the register port's side, that is the
``clk_reg`` logic and the core's half of the handshake, which sees ``rst_reg_n`` through a
synchronizer of its own, so even a pulse shorter than one ``clk`` cycle is seen. ``reg_ack``
is 0 from the moment ``rst_reg_n`` falls. A handshake in progress is abandoned: the requester
must drop ``reg_req`` during the reset and start again. A write that the core had already taken
may have been done. The core and every other port keep running.

``reg_ack`` also stays 0 while the core is in reset, through a copy of ``rst_n`` synchronized
into ``clk_reg``, so the register port never acknowledges an access that the core did not do.

Partition interfaces
--------------------

The partitions' ports are internal to ``gurk_tlb``, but each partition is signed off on its own,
so they are listed here. Every signal between partitions is registered on both sides.

Crossbar partition to top (north and south sides)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port of ``tlb_xbar``
     - Direction
     - Description
   * - ``port_req_valid[7:0]``, ``port_req_data[463:0]``
     - in
     - One request per pulse, 58 bits per port: the bank index (2 bits, computed by the top) and
       the 56-bit request.
   * - ``port_req_credit[7:0]``
     - out
     - One pulse per request that has left its port queue. The top starts with 4 credits per port.
   * - ``port_rsp_valid[7:0]``, ``port_rsp_data[383:0]``
     - out
     - One response per pulse.
   * - ``port_rsp_credit[7:0]``
     - in
     - One pulse per response that left the top's station. The crossbar partition starts with 4
       credits per port.
   * - ``walk_valid``, ``walk_data[47:0]``, ``walk_credit``
     - out, out, in
     - Walk requests, with 4 credits.
   * - ``fill_valid``, ``fill_bank[1:0]``, ``fill_data[169:0]``
     - in
     - A fill (command 0) or set invalidate (command 2) for a bank: command[1:0] then the 168-bit
       fill. A set invalidate carries the context and the set in block[9:2].
   * - ``fill_credit[3:0]``
     - out
     - One pulse per command that its bank has finished. The top starts with 2 credits per bank.
   * - ``inv_valid``, ``inv_ctx[11:0]``, ``inv_done``
     - in, in, out
     - Mark every pending walk of a context as stale, then pulse done.
   * - ``init_done``
     - out
     - Every bank has cleared its tags and the partition is ready.
   * - ``event_hits[2:0]``, ``event_misses[2:0]``
     - out
     - Responses and misses from the banks in the cycle.

Crossbar partition to each bank (west and east sides)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port of ``tlb_bank``
     - Direction
     - Description
   * - ``lookup_valid``, ``lookup_data[66:0]``
     - in
     - One lookup per cycle at most: a 20-bit tag of the crossbar partition's, ``may_fault``,
       ``op``, ``ctx``, ``vpn``.
   * - ``result_valid``, ``result_data[67:0]``
     - out
     - The tag, a kind (0 response, 1 miss, 2 fill done) and a 46-bit payload: for a response
       ``{8'b0, status, kind, attr, pfn}``, for a miss ``{op, ctx, vpn}``, for a fill done
       ``{5'b0, written, ctx, block}``.
   * - ``fill_valid``, ``fill_data[169:0]``, ``fill_credit``
     - in, in, out
     - Commands: 0 fill, 1 stale fill (not written, reported as done with written 0), 2 set
       invalidate. Command 3 is never sent. The bank holds two and does them in order; a credit
       pulses when one is finished, so credits return in command order. A fill done carries a
       tag of 0.
   * - ``slot_request``
     - out
     - The bank needs a cycle without a lookup. The crossbar partition leaves one within 4 cycles
       and keeps leaving them while the request stays up.
   * - ``init_done``
     - out
     - The tag memory has been cleared after reset.
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - Scan.

A lookup taken by the bank's input register at edge *n* has its result in the bank's result
register after edge *n* + 3, whatever the bank's own work. ``may_fault`` is 1 only for a
looked-up-again request whose own subpage was walked and whose fill was written. With it, a
lookup that finds the block but not the subpage answers a page fault; without it, it misses.

Results leave in pipeline order. A fill done takes the result slot of the fill's write, so the
miss of every lookup that read the set before the write leaves the bank before the fill done.
This order is what lets the crossbar partition look such a miss up again instead of waiting for
a fill that has already come.
