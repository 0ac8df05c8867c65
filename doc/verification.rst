Verification
============

The Gurk-TLB is verified at its top level. One self-checking testbench, ``gurk_tlb_tb``, holds
the design once as ``dut``, plays the eight cluster L1 TLBs, the page walker and the register-port
master, and checks every transfer against a transaction-level reference model. The partitions are
tested where they stand, through the top's ports. The bench and the model were written from the
interface specification and the partition contract, not from the RTL, by someone who did not
write the RTL.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` (0.909 ns in every run) and ``clk_reg`` at
5 ns, started 1.55 ns later. The two periods have no common factor, so over a run the register
port's edges fall at every phase of the core clock. Both resets are asserted and released at a
random point between two edges of their own clock, never on an edge and never within 2% of a
period of the falling edge, where the bench changes its inputs. Both resets fall from 1 to 0
20 ps into the run, so that the asynchronous assertion acts before the first edge.

Cluster ports
~~~~~~~~~~~~~

Each port has a request queue. Its head is offered with ``cluster_req_valid`` held until the
transfer, as the specification requires, and a run either fills the queues directly or lets a
generator keep them topped up. Request ids count up per port and skip every id that is still
unanswered on that port. Response ready is drawn every cycle with a per-port probability, held
at 0 for as long as a run asks, or raised only on every *n*-th edge. Every input of the core clock's ports changes at the falling edge
of ``clk``, half a cycle before the edge that samples it.

Page walker
~~~~~~~~~~~

The bench owns the page table. A page is a hash of ``{ctx, block, subpage}`` and of a version
that a run can bump for one block or a whole context, so the table needs no storage. A run can
also set single pages by hand. The table can leave pages unmapped, put some pages of a block in a
second 2 MB region (another ``pbase``), and give a block or its second region restricted
attributes, each with a set probability.

The walker takes walk requests with a random ready and answers each one once, after a random
delay and in random order relative to other walks. A run can also let it take a set number of walks and
then none until it is let go. A fill maps the walked page and, with a set
probability each, the other pages of the same region, so most fills are partial. A walk of an
unmapped page gives a fill with no valid subpage and a random ``pbase``, ``kind`` and ``attr``,
or, with a set probability, a fill that maps pages of another region of the block. A fill is
normally built when it is offered. A run can instead build it when the walk is taken, so that an
old translation is on its way while an invalidate runs. The walker can also hold every fill, or
the fill of one block, and it can hand over fills that no walk asked for. Such a fill is
handed over only while the walker holds no walk of its block, and while it is on offer the walker
takes no walk of that block, so it answers no walk, as the specification requires. A run can also
answer a set share of walks with the walked subpage alone. When ``rst_n`` is asserted, the
walker drops every walk it has taken and every fill it has not handed over, as the specification
requires of the real walker.

Register port
~~~~~~~~~~~~~

The register master runs the four-phase handshake in the ``clk_reg`` domain and drives
``reg_req`` and its fields on the falling edge of ``clk_reg``. An access cut by a register-port
reset is dropped during the reset. An access cut by a core reset is held until ``reg_ack`` rises.

Watchdogs
~~~~~~~~~

A run fails after 400,000 cycles, after 20,000 cycles without a response, walk or fill while
requests are outstanding (unless a run holds the fills or a port's response ready on purpose),
and when any wait of a run goes past its own limit.

Reference model
---------------

The model keeps what the ports have shown: the requests in flight, the walks that the walker
holds, every fill handed over since the last core reset, and the invalidates with the times at
which their write started and at which STATUS[2] was seen set. It does not copy the design's
state, so it decides for each response whether it is legal rather than computing one answer.
This leaves the order of responses, replacement, and every race between a request and a fill or
an invalidate free, as the specification leaves them.

A fill is visible to a request when it was handed over after the last core reset and, if the
request was accepted after an invalidate of its context was seen done, when its walk was taken
after that invalidate's write began. A fill answers the walk of its block that the walker holds
when it is handed over. Fills handed over while the walker holds none answer no walk and count
as taken when they are handed over.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Legal when
   * - response, any status
     - A request with that ``req_id`` is outstanding on that port. It is then answered, so a
       second response for it fails.
   * - ok
     - One visible fill of the request's ``{ctx, block}`` marks the subpage valid, its ``attr``
       allows the ``op``, and ``pfn`` is ``{pbase, offset}`` with ``kind`` and ``attr`` of that
       fill.
   * - permission fault
     - As for ok, but the fill's ``attr`` does not allow the ``op``, and ``pfn`` is 0.
   * - page fault
     - A visible fill answered a walk of the request's own subpage with that subpage not valid.
       ``kind``, ``attr`` and ``pfn`` are 0.
   * - walk request
     - Reserved bits are 0, no walk of the same ``{ctx, block}`` is outstanding, at most 16 walks
       are outstanding, and an outstanding request has the walk's ``ctx``, ``block``, ``subpage``
       and ``op``. A request that was answered after a fill that answered no walk also counts,
       until the next walk of its block, when that fill was handed over after the request was
       taken and after the last walk of the block was taken or answered. Its own walk may then
       still be on its way to the walker.

The rule that one fill must explain a whole response comes from the fill merge rule. Every
subpage that an entry holds was brought by a fill with the entry's ``pbase``, ``kind`` and
``attr``, because a fill with other values replaces the word. A design that kept an old subpage
under a new ``pbase`` (finding S1 of the design review) returns a frame that no fill carries, and
one that wrote a walk fault's random ``pbase`` over a held block does the same.

The bench adds the handshake rules of the specification:

* A raised ``cluster_rsp_valid`` or ``walker_req_valid`` stays up with its data until the
  transfer.
* ``cluster_req_ready``, ``cluster_rsp_valid``, ``walker_req_valid`` and ``walker_fill_ready`` are
  0 at every edge while ``rst_n`` is 0, and 1 ps after it falls.
* Neither ready rises in the first 256 cycles after ``rst_n`` rises.
* ``reg_ack`` is 0 while either reset is 0, and 1 ps after either falls. ``reg_rdata`` does not
  change while ``reg_ack`` is 1.
* The handshake outputs come from flops, so none of them changes in the 10 ps after the inputs
  change in mid-cycle (``reg_ack`` after ``reg_req`` changes).

At the end of every run, every request accepted since the last core reset must have been
answered, no walk may be outstanding, and the design must be idle: for 100 cycles no response
or walk is offered, every port is ready, HITS and MISSES do not move, and STATUS shows the TLB
initialized with no invalidate running.

Runs
----

Each run is named by its plusargs, and every run takes ``+seed`` (1 by default) for its random
choices. The runs are short enough to stay within the bench limit of 40 seconds for all of them
together. Sign-off takes at most twelve runs, so seven cases run as the second part of a related
run (``+then=``), after a core reset that empties the TLB and the reference model alike. Their
cycle numbers then count from the start of the run, so their first steps come as soon as the
ports are ready again. ``replay_credit`` and ``slow_port_miss`` instead count their edges from
their first request, which they place at the edge given below.

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 18

   * - Run
     - What it does
     - Answers
     - Figures
   * - ``test=workload``
     - Warms 512 blocks in two contexts (at most two per set, so nothing is evicted), then keeps
       every port's queue full of requests spread uniformly over those blocks and their
       subpages, with every response ready. Counts the ok responses taken over a window of
       4,000 cycles, and fails on any walk in the window. The window's times are printed for the
       power analysis.
     - throughput requirement
     - ``hits_per_cycle``, ``workload_start_ns``, ``workload_end_ns``
   * - ``test=latency``
     - Warms 64 blocks, then lets each port alone stream 40 hits over all four banks, and then
       pairs of ports stream 40 hits each on disjoint banks. Every stream must be taken at one
       request per cycle, and the latency of every hit, from the edge that takes the request to
       the first edge at which its response is offered, must be at most 10. Then the order on one
       bank, for every three ports *r* < *q* < *p*: *r* and *q* ask for one bank in one cycle,
       and *q* and *p* for another in the next, so *q* can take only its older request. Of two
       requests for one bank taken in one cycle, one must be answered without waiting, and
       *q*'s request, older by a cycle, must be answered before *p*'s next one. The same with
       port 1 against an older request of ports 4 to 7 on each bank, which the second pass must
       serve, and with an older and a younger request that wait behind two ports streaming to
       one bank. Last, every port sends four hits for one bank at once or in a staggered order,
       and no request may be answered after one that, while it was its port's oldest, had waited
       less than half as long. ``+strict_order`` asks for the strict age order instead, which the
       RTL does not keep (see What is not covered).
     - R6, I1, I2
     - ``hit_latency_max``, ``hit_latency_min``
   * - ``test=merge``
     - Ports 0 and 5 miss block 0x0123456 of context 5 on subpages 3 and 9, with the fill held
       until both wait and fills that carry only the walked subpage: both mapped, subpage 3
       unmapped, subpage 9 unmapped. Each case needs exactly two walks and the exact answers.
       Then rounds in which all eight ports ask for each of 16 blocks with the fills held. A port
       holds sixteen requests inside, so each port sends one for every block first and six more
       only once MISSES has risen by exactly 128 and the walks have reached 16. Every table
       entry then has eight requesters, one from each port, and every parking word is taken.
       Port *p* starts at block 2\ *p* in the first round and at block 0 in the second, where
       the eight misses of a block arrive together. The fills carry partial pages, and a block
       of one region may be walked at most once per subpage asked for. Three more rounds add
       unmapped pages, second regions, restricted attributes and mixed walk faults, with the
       fills let go 0, 60 and 120 cycles after the requests are queued. After them 16 new
       blocks must walk at once, so no entry was lost. Then the fill merge rule by hand: a fill
       with another ``pbase``, ``kind`` or ``attr`` drops the held subpages (one walk more, and
       the old page still answered right), one with the same values keeps them (no walk), every
       subpage is kept through the later fills of its region in all four ways of a set, with
       each offset bit at 0 and at 1, and a walk fault leaves a held block as it was, or merges
       the other pages of the held region that it maps. Also lookups in every cycle while a fill
       travels (one walk only), fills that no walk asked for, two contexts on one block, and hits
       streaming on one set while fills land in it.
     - R1, S1, I3
     -
   * - ``test=invalidate``
     - A fill that read the page table before an invalidate, with one request before and one
       after the invalidate, both of which must end in a page fault. Then traffic in two contexts
       with hits, merged misses and cold misses. Four times, twelve requests wait on one block
       whose fill was built before the context is remapped, the invalidate starts with that fill
       held, the fill is let go, and the traffic goes on through the sweep. STATUS[1] must read 1
       and STATUS[2] 0 right after the write, and a second write to INV_CTX during the sweep must
       be ignored. At
       the end every block of the other context must still hit.
     - R2
     -
   * - ``test=overflow``
     - From a cold table, with every fill held, seven ports send 21 misses each, twenty to
       blocks of their own and the last to a block of another port. A port holds sixteen requests
       inside, so 112 blocks are looked up. MISSES must rise by exactly 112 and the walks must
       reach 16, the table's size, and no more, so the other 96 blocks wait on the overflow list,
       while port 7 streams 300 hits that must all be answered. The fills are then let go. Done
       twice. Then 16 misses at once with a walker
       that answers in 3 to 12 cycles, four times. Last, 16 lanes, two per port, each miss a new
       block as soon as their last one is answered, and every miss must be answered within 2,000
       cycles (the case ``starved_readout``, which fails on the RTL, see Results).
     - R3, S5
     - ``walks_outstanding_max``
   * - ``test=evict``
     - Requests wait on every port through the power-up reset and must be taken in the first
       cycle that the ports are ready, and answered from walks. Then six blocks of one set: four
       stay in four ways, the most recently used way survives a fill, and six blocks cycle
       through the set from every port. After a set invalidate, a new fill must take the freed
       way. After four fills and hits on the third and first block, a new block must evict the
       fourth (way 3, as the specification's example gives it), and two new blocks the second and
       fourth. Then the model cases on one set below, and fills, misses and an
       invalidate sweep while every port keeps one bank busy, where each miss must be answered
       within 3,000 cycles.
     - R4
     -
   * - ``test=replace``
     - The exact victim of the specification's tree pseudo-LRU. Every set is taken in turn, one
       port for each eighth of the sets and set *s* in bank *s* mod 4, with twenty requests over
       six blocks, four fills first and then new blocks and hits. A shadow of each set's ways
       and three bits predicts every outcome: a held block must hit without a walk and any other
       request must walk once and land in the predicted way. Sets 96 to 111 then run the same
       twenty requests in the three banks that left them out, one set at a time in each bank, so
       no other set of the bank is updated meanwhile. Then 160 random steps on each of two
       sets with permission faults (hits), walk faults on held and new blocks, fills that no walk
       asked for, two invalidates of one of the two contexts and a core reset. Last, after
       another core reset, nine rounds each send one miss to every set of all four banks at
       once, with no hit among them: four rounds fill the ways, one brings a new block, and four
       ask again for the block that the round before should have evicted, which must walk once.
       While the fills of a round land, every set's victim is read after other sets' fills have
       written bits that would point elsewhere.
     - R4, replacement
     - ``replacement_steps``
   * - ``test=reset``
     - Mixed traffic with every port's queue full. Three core resets alone, of random length,
       one of them cutting a register read, which must complete after the reset. The first
       request after each reset is taken in the first ready cycle. Two register-port resets
       alone, each cutting a write, while the cluster ports keep answering, with a read in the
       first ``clk_reg`` cycle after each. Both resets together. Last, a core reset while a
       walk of subpage 3 is outstanding, followed by a request for subpage 7 of the same block,
       which must walk its own subpage and get its own page.
     - R4, R5, S2
     -
   * - ``test=stall``
     - In a miss-heavy mix, port 0 holds its response ready at 0 for 2,000 cycles. In every 500
       cycles of it, each other port must complete some requests, and all of them together at
       least half as many as in the 500 cycles before the stall. Then four rounds in which port 0
       stalls with a request parked on a block that it shares with port 1 when the block's fill
       is let go, and with twenty hits behind that request. Nineteen of them take every other
       place in its response buffer and station, and the last waits at the port. In two of the
       rounds port 0 joins the entry after port 1, so the readout reaches port 0's requester
       first. Port 1, and port 2 on a block filled ten cycles later, must be answered while port
       0 still stalls, and port 0 with its page once it takes responses again, with one walk of
       the shared block. Last, ports 0, 1 and 2 hold their response ready at 0 and send 21
       misses each and ten hits behind them, with the fills held until 16 walks are out. Each of
       the three ports can have twenty requests answered (sixteen in its response buffer, four in
       the top's station), so once the fills are let go, 60 blocks must be filled and a new miss
       of port 3 answered while the three ports still stall.
     - R8, S3
     -
   * - ``test=registers``
     - Reset values of every register and of unused addresses, writes to read-only and unused
       addresses, exact counts of HITS, MISSES, WALKS and FILLS for 24 misses and 24 hits on a
       quiet TLB, counting stopped by CONTROL[0], clearing by CONTROL[1], and INV_CTX and STATUS
       around an invalidate. Then 3,200 cycles of mixed traffic with random response ready on
       every port, with the counters cleared and an invalidate in the middle. The counters must
       then lie between what the bench counted from the start and from the end of the clearing
       write.
     - register map, response backpressure
     -
   * - ``test=random +seed=1``
     - Fourteen phases of random traffic in four contexts: random hit, merge and cold shares,
       queue depths, response ready and held ports, walker delays, partial fills and walk
       faults, fills built at the walk, remaps with invalidates, and held fills.
     -
     -
   * - ``test=random +seed=310 +hold_percent=60 +phases=30 +phase_cycles=2000``
     - The same with another seed, with core resets and register-port resets among the phases
       (an even seed has them), 30 phases of up to 2,000 cycles and six ports in ten holding
       their response ready low in each phase.
     - R5
     -
   * - ``test=overflow +then=crowded_set``
     - Six blocks of context 0x111 in set 0x27 of one bank. From cycle 274 every port sends eight
       requests back to back, port *p*'s *i*-th to block (*p* + *i*) mod 6 and subpage
       (8 *p* + *i*) mod 16, and the walker offers a fill of the walked subpage alone three
       cycles after it takes each walk. All 64 requests must be answered within 5,000 cycles
       with their pages, and no block walked more often than it has subpages asked for.
     - Cluster ports, Meeting on one address or resource
     -
   * - ``test=random +seed=1 +then=crowded_traffic +crowded_phases=3``
     - Three phases (six without ``+crowded_phases``) of 1,500 cycles of full-rate traffic from every port on one or two sets, each
       with three to five blocks of each of two contexts in its bank. The walker answers after a
       fixed latency of 1 to 12 cycles, half the fills with the walked subpage alone and the
       rest with a random share of the block's pages. Every request must be answered within
       6,000 cycles.
     - Cluster ports, Meeting on one address or resource
     - ``request_wait_max``
   * - ``test=merge +then=early_fill``
     - Fills that the walker hands over before it takes the walk of their block, in two
       timelines whose cycles are counted from the request. Port 4 asks for subpage 3 of block
       0x300003 of context 0xc2 (``req_id`` 75) at cycle 271. The walker is not ready for walks
       until 424 and hands over a fill of every mapped subpage (all but 7) at 331, and port 2
       asks for subpage 7 at 364. After a core reset, port 7 asks for subpage 10 of block
       0x2c0001 of context 0xc1 (``req_id`` 861, atomic) at 274, the walker hands over a fill
       that maps only subpage 2 at 294, takes the walk at 314 and answers it 80 cycles later.
       ``req_id`` 75 and 861 must get their pages and the request for subpage 7 a page fault.
       Timeline B then runs once more in each bank, after a core reset each time. Timeline C,
       in each bank: the walker hands over a fill that maps only subpage 2 of a block whose walk
       of subpage 10 is on offer, takes the walk right after and answers it a cycle later, while
       ports 0 to 6 look up subpage 10 ten times each. The block must be walked exactly once and
       every request must get its page. Timeline D: four walks are out. The walker hands over
       five fills of bank 0, takes the first three walks while those fills wait for credits,
       hands over two fills of bank 3 (the first maps only subpage 2 of the fourth walk's
       block) and then takes the fourth walk, of subpage 10. The fourth walk's credit must come
       after both bank 3 fills, so subpage 10 gets its page and no page fault.
       Last, eight phases of misses on 40 blocks with a slow walker, held fills and fills of
       the walker's own for those blocks. The reference model's walk and page fault rules
       decide.
     - Page walker ports, Response contents
     - ``walks_outstanding_max``
   * - ``test=latency +then=hit_throttle``
     - Warms 32 blocks of context 0x68 in bank 2. From cycle 487 port 2 streams 40 hits to
       them, while every other port sends four misses to blocks of context 0x69 in banks 0, 1
       and 3. Every hit of port 2 must be answered in exactly 10 cycles, and port 2's
       ``cluster_req_ready`` must stay 1. Then, with no other traffic, port 2 first has nine
       and then eleven misses of its own in banks 0 and 3 waiting for walks that the walker
       holds (MISSES and the walks outstanding must rise by exactly that many), and streams 40
       hits to the same blocks in bank 2 each time. With nine, every hit must be taken one cycle
       after the one before and answered in exactly 10 cycles. With eleven, the last 20 hits
       must be taken at the interface's (16 - *m*)/7 = 5/7 per cycle within 10%, which is half
       the step to the rate of ten or twelve misses waiting, and their longest latency is
       printed. Last, ports 0 and 1 park six requests each for subpage 6 of a block of context
       0x06b in bank 1, which the page table leaves unmapped, with the fill held. When it is let
       go, ports 2 to 7 send sixteen misses each to four held blocks of bank 1, so bank 1 is
       throttled while the block is read out. Each of the twelve requests must get a page
       fault, and subpage 6 must be walked exactly once.
     - Hit latency, C1, Rules of the miss-merge table
     - ``hit_latency_max``, ``hit_latency_under_misses_max``
   * - ``test=evict +then=set_hold``
     - The set hold of each of the 16 table entries in turn. A new block takes the lowest free
       entry, so while the walker holds the walks of entries 0 to *e* - 1, all eight ports miss
       a new block of context 0x0d3 on subpage 5 and the block takes entry *e*. The walker
       answers with a fill of subpage 5 alone and one cycle later hands over a fill of its own
       for the same block, with another ``pbase`` and only subpage 9 valid. That fill must wait
       until the eight requests have been looked up again, so all of them must get the page of
       subpage 5, and the block must be walked once. A walk that the walker holds then takes
       entry *e* again for the next round.
     - I6
     -
   * - ``test=stall +then=replay_credit``
     - A replay whose port has no response credit. Five blocks of context 0x11b share set 0x40
       of bank 0 (0x0180102 to 0x0181103), and twenty blocks of context 0x11c in banks 1 to 3
       are held with every subpage. The walker takes each walk at once and maps the walked
       subpage alone four cycles later. Port 0 holds its response ready at 0 until edge 697. It
       asks for subpage 3 of block 0x0180102 at edge 447 and then for the twenty held blocks,
       as many as its buffer and station have places, so that even a miss that gave its place
       back would find none. At edge 547 ports 1 to 4 ask for subpage 0 of the other four
       blocks, whose fills evict the first. Every request must be answered with its page, and
       each of the five pages must be walked exactly once, so port 0 must be answered from the
       first fill.
     - Cluster ports, Meeting on one address or resource
     -
   * - ``test=registers +then=slow_port_miss``
     - A miss on a port that stays full of hits and takes responses slowly. Only port 0 sends,
       and its response ready is 1 on every tenth edge. The walker takes each walk at once and
       maps every subpage 21 cycles later. From edge 450 port 0 sends 21 hits to sixteen held
       blocks of context 0x11d, one more than its places, then asks for subpage 5 of block
       0x018c1c3 of context 0x11e, which is not held, and then sends one more hit for every
       response it takes. The miss must be answered with its page within 400 cycles of its
       fill, and port 0 must take a response at least once in every 50 cycles. The replay
       reaches the response buffer about 40 cycles after the fill, and at most nineteen
       responses are then ahead of it (fifteen in the buffer and four in the top's station),
       which leave one per ten cycles, so it should be out within about 230 cycles.
     - Cluster ports
     -

The cases that the protocol models found are directed parts of these runs, as below. Each is
named in a comment at its place in the bench.

.. list-table::
   :header-rows: 1

   * - Model case
     - Run
     - Seen at the ports as
   * - ``model_fill_done_order``, ``model_pipeline_fill_done_order``
     - ``test=merge``
     - one walk for a subpage looked up from every port while its fill travels
   * - ``model_free_with_replay_in_flight``, ``model_merged_subpage_fault``
     - ``test=merge``
     - exactly two walks and the right status for the walked and the merged requester
   * - ``model_miss_after_fill_done``
     - ``test=merge``
     - a miss of an unmapped subpage sent 0 to 15 cycles after the fill: two walks, a page fault
       for it and ok for the first
   * - ``model_replay_after_refill``
     - ``test=merge``
     - the fill followed at once by fills that evict the block and by a miss of its unmapped
       subpage; the first request must stay ok. The window is a few cycles wide inside the
       table and may not be reached from the ports.
   * - ``model_pipeline_pbase_merge``
     - ``test=merge``
     - the case's own values: pbase 0x12345 and 0x54321, kind 0x9c, read only
   * - ``model_stale_fill``
     - ``test=invalidate``
     - both requests end in a page fault, and the one after the invalidate never sees the old
       frame
   * - ``model_full_table``
     - ``test=overflow``
     - 16 walks and no more, hits flowing, every overflow block walked later
   * - ``model_reject_stops_readout``
     - ``test=stall``
     - port 1, and port 2 on a block filled later, answered while port 0 stalls with a request
       on the shared block and its buffer and station full; one walk of the shared block
   * - ``model_retry_walks_again``
     - ``test=stall +then=replay_credit``
     - port 0's miss, parked while its buffer and station fill with hits, answered from the
       first fill although four later fills evict its block; each of the five pages walked once
   * - ``model_pipeline_victim_invalid_first``
     - ``test=evict``
     - contexts 11 and 12 in one set, the new block takes the freed way
   * - ``model_pipeline_split_write``
     - ``test=evict``
     - five blocks of one set read from every port while the fifth is filled
   * - ``model_pipeline_written_once``
     - ``test=evict``
     - a fill in set 0 let go 0 to 24 cycles after an invalidate starts, in each bank, with
       lookups running; no block of the set lost
   * - ``model_pipeline_slot_request``
     - ``test=evict``
     - misses and a sweep answered while every port keeps one bank busy

Four-state reset check
----------------------

The bench runs in Verilator, which has no unknown values. A short Icarus simulation,
``gurk_tlb_reset_x``, starts the design with every flop, SRAM word and input unknown, asserts
both resets, releases them, runs past the tag sweep and reads STATUS once. At every edge of
either clock from the moment the resets are asserted, no bit of ``cluster_req_ready``,
``cluster_rsp_valid``, ``walker_req_valid``, ``walker_fill_ready`` and ``reg_ack`` may be
unknown, and after the sweep every port must be ready. It uses the SRAM models of the design and
a behavioural model of the ASAP7 clock gate.

Icarus 13 cannot read the RTL as written (arrays of structures indexed in loops stop it), so
Yosys first elaborates the RTL into plain Verilog (``read_slang``, ``proc``, ``bwmuxmap``) with
the SRAM and clock-gate models kept as instances. The conversion turns each ``if`` into a
multiplexer, which passes an unknown select on as unknown, so the check is if anything stricter
than a simulation of the RTL text.

The same check runs on netlists. Each partition has a small bench of its own,
``tlb_bank_reset_x`` and ``tlb_xbar_reset_x``, which leaves every data input unknown, drives
only the reset, the valids and credits (and, for the crossbar partition, the banks'
``init_done`` after 260 cycles), and requires ``result_valid``, ``fill_credit``,
``slot_request`` and ``init_done`` of the bank, or every valid, credit, event and done output of
the crossbar partition, to be known from the third edge after ``rst_n`` falls, and
``init_done`` to rise. The top's netlist runs under ``gurk_tlb_reset_x`` together with both
partitions' netlists. Each level takes the newer of its ``final.v`` and ``synth.v`` under
build/. Cells are modelled from the kit's Liberty functions, clock gates as latches, and
filler, tap and decap cells are left out.

Scan shift simulation
---------------------

``scripts/scan_shift.py LEVEL`` simulates the netlist of a level's latest database in Verilator
with ``scan_en`` at 1 (and ``test_mode`` at 1 at the top). It drives random bits into every
``scan_in`` for the length of the longest chain of each clock plus 128 cycles, and requires every
``scan_out`` to give its bits back after exactly as many edges as the flow's chain list has flops,
not inverted, and every listed flop to hold the bit that it should in each of the last 32
cycles. It also requires every scan flop of the level on exactly one chain and no other flop but
a synchronizer's. At the top the partitions' netlists stand in for their macros, so the top's
ports reach all 61 chains: eight per bank, 20 of the crossbar partition, eight core chains of
the top and the register-port chain.

Running
-------

.. code-block:: sh

   make -f tb/bench.mk bench              # every run, with its verdict, time and figures
   make -f tb/bench.mk reset-x            # the four-state reset check on the RTL
   make -f tb/bench.mk reset-x-netlists   # the same on each level's netlist
   python3 scripts/scan_shift.py tlb_bank # scan shift of one level (make scan-shift does all)

The bench and the reset checks build under build/tb/ (``BUILD=`` moves them), the scan shift
under build/checks/scan/ (``SCAN_WORK=``). A bench run passes when its last line, apart from the
simulator's own closing lines, is ``BENCH PASS``. A failing check prints ``BENCH FAIL`` with the
port, cycle and transfer, raises an error and ends the run. The reset checks end with
``RESET-X PASS`` or ``RESET-X FAIL``, the scan shift with ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL``, and each fails when it finds no netlist to run on.

Results
-------

All twelve runs pass on the RTL with the set hold, the answer rule and the per-bank throttle of
the miss-merge table (merged at commit e3f5f35). The four second parts fail on the RTL before
those changes (commit f6ede9b): ``crowded_set`` answers 4 of 64 requests, the last at cycle
12270, with 1,410 walks; ``crowded_traffic`` leaves port 2 ``req_id`` 0x1fb unanswered for
6,000 cycles after 1,160 walks; ``early_fill`` sees a second walk of block 0x300003 while the
walk of subpage 3 is with the walker; ``hit_throttle`` answers port 2 ``req_id`` 0x1da in 14
cycles. The twelve took 24.5 s together under ``make -f tb/bench.mk bench`` with layout runs
beside them.

The parts ``replay_credit`` and ``slow_port_miss`` fail on the RTL of commit e7b7e15, in which a
lookup that missed gave its response credit back and a replay without a credit went to its
port's retry list. In ``replay_credit`` subpage 3 of block 0x0180102 is walked at edges 462 and
718, because the replay was rejected, the entry freed, and the retry missed after the block had
been evicted. In ``slow_port_miss`` port 0 ``req_id`` 0x249, filled at edge 532, is not answered
400 cycles later, while port 0 took 40 other responses. On the RTL of commit 1df6bc2, where a
request keeps its credit until its response leaves the buffer, both pass with seeds 1 to 9. The
miss of ``slow_port_miss`` is filled at edge 537 and answered at 669, 132 cycles later. The
twelve runs then took 17.9 s together under ``make -f tb/bench.mk bench JOBS=2``.

Because a port now holds at most eight requests inside, three parts no longer tested what they
said. In the shared-block part of ``test=stall`` port 0 sent fourteen hits before its miss of
the shared block, the hits took every credit, and the miss was looked up only after port 0 took
responses again, so no replay of the stalled port ever met the readout. We ran the parts on a
copy of the RTL whose replay register takes a replay only while its port has a free response
credit. The run as it stands fails there in its first part already (port 1 answers nothing in
500 cycles of the stall), so a copy of the bench without the miss-heavy mix ran the earlier form
of the part and then the new one. With seeds 1, 2 and 3 the earlier form passed and the new one
failed: in the round where port 0 takes the entry, port 2 ``req_id`` 0x0c9, on the block filled
after the shared one, was not answered within 2,000 cycles (cycle 3471 with seed 1), because the
readout waited at port 0's replay. A further copy that starts at the round where port 0 joins
the entry last failed with port 1 ``req_id`` 0x06b not answered within 2,000 cycles, so the readout
does reach port 0's requester first there.

``test=overflow`` still fills the table. Its seven ports look up 56 blocks with the fills held,
16 of them walk and 40 wait on the overflow list. Its requests are as they were, its
description now gives the real counts, and the run reads MISSES to check the 56. The merge rounds of ``test=merge`` had every port ask for blocks 0
to 15 in order, so with the fills held each port's eight lookups came from its first twelve
requests, and only eight to twelve of the sixteen blocks had an entry. Nor is it exactly eight,
because a port's grants for different banks need not follow its order: with every port starting
at block 0, nine walks were out with the fills held (seed 1), one of them for block 8 with port
6's request, which was granted ahead of an earlier request of port 6 for another bank. The rounds
now send eight requests per port, check that they are parked, and only then send the rest. On a
copy of the RTL in which every port starts with seven response credits, ``test=overflow`` fails
with 49 lookups missed where 56 are expected and ``test=merge`` with 56 where 64 are expected.

With these parts the twelve runs passed, taking 24.8 s together under ``make -f tb/bench.mk
bench JOBS=2`` with layout runs on the machine.

The response buffer then grew to ten places (commit cd44886), so a port holds ten requests
inside and fourteen with its station. The bench keeps the interface's ten places and four
station places as constants of its own and derives from them every count that rested on eight.
The merge rounds now send ten requests per port first and expect MISSES to rise by 80 with 16
or 10 walks, ``test=overflow`` expects 70 lookups, and the stalled ports of ``test=stall`` 42
filled blocks. The bench does not read these figures from the RTL's package, because a design
with fewer places would then pass the counts. The shared-block part of ``test=stall`` already
sent fourteen hits. With ten places thirteen of them take every place of port 0's buffer and
station beside the parked request, and the last one waits at the port. ``replay_credit`` sent
twelve hits, which would leave two places free under the earlier rule, where a miss gave its
place back, so the replay would have gone through at once. It now sends fourteen. We have not
run it on an RTL with the earlier rule and ten places.

``hit_throttle`` then also covered review row C1, with three and five misses of port 2 waiting
against the ten places.

The response buffer has since grown to sixteen places, one for each of a port's parking words,
so a port holds sixteen requests inside and twenty with its station, and ``RESPONSE_PLACES`` is
16. With that constant alone, two parts would no longer have checked what they say. The merge
rounds sent sixteen requests per port in all, which would all have fit inside, so the check of
MISSES after the first batch would never have been reached. They now send six more once the
first sixteen are parked and expect MISSES to rise by 128 with 16 walks in both rounds, which
also takes every word of the parking SRAM. ``test=overflow`` sent fifteen misses per port,
fewer than its places, and would have expected 112 lookups where only 105 were sent. It now
sends 21, and 112 blocks are looked up. The other counts follow from the constant: the
shared-block part of ``test=stall`` and ``replay_credit`` send twenty hits, ``slow_port_miss``
21, and the stalled ports of ``test=stall`` 21 misses each for 60 filled blocks.

In ``hit_throttle`` port 2 now has nine and then eleven misses waiting. Both fit the placement
in banks 0 and 3 as it was. Before each stream the bench saw 9 (11) walks outstanding and MISSES
up by as many, and a copy of the bench that reads the design's state saw 9 (11) busy table
entries and 7 (5) free parking words and response credits of port 2, with the same walks and
entries still there when the last hit was answered. With nine waiting (taken at edges 5561 to
5569), all 40 hits were taken one per cycle, at edges 5754 to 5793, and answered in 10 cycles.
With eleven waiting, port 2 took its first eleven hits in eleven cycles and then five in every
seven (edges 6162 to 6166, 6169 to 6173 and so on), 0.704 per cycle over the last 20 hits
against the interface's 5/7 = 0.714, and the longest latency was 14 cycles. Seeds 1 to 6 gave
the same rates and latencies. The checks were seen to fail as follows.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - RTL with ten places, the bench as it is
     - four runs fail: ``hit_throttle`` with port 2 ``req_id`` 0x204, taken at cycle 5755 under
       nine misses, answered after 16 cycles, ``test=merge`` with 80 lookups missed where 128
       are expected, ``test=overflow`` with 70 where 112 are expected, and ``test=stall`` with
       42 of 60 blocks filled. The other eight pass.
   * - RTL copy with ``RSP_BUFFER`` = 15 and sixteen parking words, the bench as it is
     - four runs fail: ``hit_throttle`` with port 2 ``req_id`` 0x209 answered after 11 cycles
       under nine misses, ``test=merge`` with 120 lookups missed where 128 are expected,
       ``test=overflow`` with 105 where 112 are expected, and ``test=stall`` with 57 of 60 blocks
       filled. The other eight pass.
   * - bench copy whose first case has ten misses waiting, RTL as it is
     - fails, port 2 ``req_id`` 0x20a answered after 11 cycles, so nine is the exact bound
   * - bench copy without the nine-miss case and with ten (twelve) misses in the second, RTL
       as it is
     - fails, 0.864 (0.559) requests per cycle where the interface gives 0.714 for eleven
   * - bench copy without the miss-heavy mix of ``test=stall``, RTL copy with ten places whose
       replay register waits for a free response credit
     - fails in the shared-block part with fourteen hits, and with thirteen: port 2 ``req_id``
       0x0c9 not answered within 2,000 cycles (seeds 1, 2 and 3). With twelve hits that part
       passes there, and the run fails only in its last part, with 16 of 42 blocks filled. Not
       repeated with sixteen places.

Then the twelve runs pass, taking 20.0 s together under ``make -f tb/bench.mk bench JOBS=4``, and
give the figures below. The miss of ``slow_port_miss`` is filled at edge 516 and answered at 728,
212 cycles later. Seeds 2 and 3 of the other four runs whose counts changed (``test=merge``,
``test=overflow``, ``test=stall`` and ``test=registers``, each with its second part) pass as well.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - ``hits_per_cycle`` 3.729 (the specification's minimum is 3.2)
   * - ``test=latency +then=hit_throttle``
     - pass
     - ``hit_latency_max`` 10, ``hit_latency_min`` 10 (the limit is 10), and 10 in the second
       part, ``hit_latency_under_misses_max`` 14 with eleven misses waiting
   * - ``test=overflow +then=crowded_set``
     - pass
     - ``walks_outstanding_max`` 16
   * - ``test=merge +then=early_fill``
     - pass
     - ``walks_outstanding_max`` 16
   * - ``test=random +seed=1 +then=crowded_traffic +crowded_phases=3``
     - pass
     - ``request_wait_max`` 4343 cycles
   * - ``test=replace``
     - pass
     - ``replacement_steps`` 15616
   * - the other six runs
     - pass
     -

**Starved readout.** The miss-merge table used to read out filled entries lowest number first.
While misses kept arriving, the low entries were freed, taken again and filled again, and a
filled entry with a high number waited for as long as that went on. The bench first saw it in
the exact-replacement run with sixteen lanes of misses, where five requests accepted at cycle 276
were still unanswered at cycle 3272, and keeps it as the last part of ``test=overflow`` (the case
``starved_readout`` under tests/cases/). On that RTL, with seed 1, port 1 ``req_id`` 0x08a
(context 0x0b8, block 0x0177243, subpage 0, read) was taken at cycle 5100, walked at 5127 and
filled at 5131, and was still unanswered at cycle 7096, when the run stopped it, while 278
other requests were answered in between. The readout and the walk sender now take waiting
entries round robin, and the run passes.

**Clock-gate model.** On the RTL with the round-robin readout and walk sender, the random run
with seed 310, 30 phases of up to 2,000 cycles and six ports in ten holding their response
ready low failed under ``make -f tb/bench.mk bench``: at cycle 9286 table entry 12 was taken by
port 0 ``req_id`` 0x0fc (context 0x463, block 0x01f7f41, subpage 11), took the new subpage and
op, but its clock-gated key register kept the key of the block it had held before, and at cycle
9293 the TLB walked context 0x462, block 0x2a3e08b, subpage 11, with no such request
outstanding. The same run passes under the sign-off command, whose cell model updates the
clock gate's latch at once. The bench's own model updated it at the end of the time step, so an
enable that settled in the step of the rising edge was lost. The model now updates at once, and
the run, which is now the bench's twelfth, passes both ways.

**Reset at the falling edge.** On that fixed RTL ``test=reset`` failed once in the bench
itself: a core reset fell exactly 10 ps after a falling edge of ``clk``, the instant at which
the bench compares the handshake outputs with those before its input change, and the comparison
saw the outputs fall with the reset as if they followed the inputs. Resets now keep 2% of a
period away from the falling edge, and the run passes.

**Duplicate response.** An earlier version of the RTL failed ``test=random +seed=2``: port 7
took two responses for ``req_id`` 0x0ab (context 0x121, block 0x01f65e2, subpage 6, write), at
cycles 11292 and 11305, for one request taken at cycle 11205, while its response ready was low
for much of the time. The random run takes ``+phases``, ``+hold_percent`` and
``+phase_cycles`` to stretch it (14, 10 and 500 by default). Seeds 2 to 60 of the run as it
stands, seeds 1 to 120 with 30 phases of up to 1,500 cycles and half the ports holding their
response ready low in each, and seeds 121 to 220 with 20 phases of up to 3,000 cycles and four
ports in five held, all passed on the RTL before the readout fix. On the fixed RTL, seeds 300 to
360 with 30 phases of up to 2,000 cycles and six ports in ten held all passed but seed 310, the
clock-gate model above. No duplicate response was seen.

The response buffer and the response register have since been given new enables, so we looked
again where they matter: buffers near their eight entries and stations at their limit of four
credits. ``+ready_low`` and ``+ready_high`` (20 and 100 by default) bound each port's chance of
response ready per cycle in a phase. On the RTL of commit 4bf1c37, seeds 400 to 1600 with 30
phases of up to 2,000 cycles passed, in turn with a ready chance of 5% to 40% and one port in
ten held, 2% to 20% and three in ten held, and 1% to 12% and half the ports held. Seeds 1 to
1200 of the run's own shape passed, both with its own ready chance and with 1% to 12%. No
duplicate response was seen, and the case is still open.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic at each level, and the
bars are 85% and 70%. "Before" is the bench with eleven runs, "after" the bench with the
exact-replacement run, the merge of every subpage in every way, sixteen blocks per merge round
and the full-table walk after them. Both were measured on the RTL before the readout fix, on a
copy of the repository without the last part of ``test=overflow``, because the sign-off command
runs mutants only on a bench whose every run passes. The crossbar partition's and the top's
"after" come from earlier states of the new bench (the crossbar partition's before the
twenty-request sequences and the four-way merge, the top's before the STATUS[2] check). On
the RTL with the round-robin readout and walk sender, and with seed 2 still as the twelfth
run, the crossbar partition's bench caught 25 of 30 (83.3%, under the bar) and 16 of 20, with
the survivors below and a new one, bit 2 of the walk sender's credit count, which no run
notices and which is not yet understood.

.. list-table::
   :header-rows: 1

   * - Level
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - ``tlb_bank``
     - 15 of 30 (50%)
     - 13 of 20 (65%)
     - 30 of 30 (100%)
     - 20 of 20 (100%)
   * - ``tlb_xbar``
     - 25 of 30 (83.3%)
     - 16 of 20 (80%)
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
   * - ``gurk_tlb``
     - 86.7% (earlier RTL)
     - 75% (earlier RTL)
     - 27 of 30 (90%)
     - 17 of 20 (85%)

The bank's survivors were the pseudo-LRU bits and write enables, which the bench now predicts
exactly, and the merge of a held subpage of one subpage number in one way, which the merge run
now covers for every subpage and way; none survives. The crossbar partition's survivors
change no answer: the readout fetch held back when an entry has seven replays in flight, which
one readout word per cycle never reaches; the ``inv_done`` reset, which shows only if
``inv_valid`` rises during a core reset, while the top's sequencer waits for ``init_done``; the
allocator's age classes and its second pass, which decide only which port waits. A port queue entry
loaded when it is not occupied and a wait counter bit of port 7 survive for the same reason as
the age classes. At the top the mutants are drawn per instance, so a pseudo-LRU fault of one set in one bank is reached only
when that set runs in that bank (set *s* runs in bank *s* mod 4); bank 3's ``init_done`` raised
early is hidden by the other banks' ``init_done``; and the parking SRAM's read turn and one
second-pass request change only timing. The sequencer's invalidate-done flag kept over a new
start survived at the top, and ``test=invalidate`` now requires STATUS[2] to read 0 right after
the write that starts an invalidate.

On the final RTL, with the round-robin readout and walk sender and the twelve runs of the bench,
the CI run of commit a27e94d gave 93.3% of all and 95% of control mutants at the bank, 86.7% and
80% at the crossbar partition and 93.3% and 80% at the top.

Since commit 4bf1c37 the crossbar partition's response buffer entry at the write pointer and its
response register load on every arriving response, and the miss queue's slot enables come from its
tail and the arrival count. On the RTL of that commit we ran both partitions' mutants with the
bench as it was ("before") and with the new parts of ``test=latency`` and ``test=replace``
("after"), each as ``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 2`` (the
"after" runs with ``coverage`` as well), and the top's with the bench as it is now. The folder is
the run's ``--out``. The bank's "after" run had the bursts at the end of ``test=latency`` in its
mutants but not in its bench and coverage checks. The bursts only add checks, so no figure can
fall with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Folder
     - All
     - Control
   * - ``tlb_bank``
     - before
     - build/verif/so_bank
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
   * - ``tlb_bank``
     - after
     - build/verif/so_bank_after
     - 30 of 30 (100%)
     - 20 of 20 (100%)
   * - ``tlb_xbar``
     - before
     - build/verif/so_xbar
     - 25 of 30 (83.3%, under the bar)
     - 16 of 20 (80%)
   * - ``tlb_xbar``
     - after
     - build/verif/so_xbar_final
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
   * - ``gurk_tlb``
     - after
     - build/verif/so_top_after
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)

The bank's three survivors were all in the pseudo-LRU flops: bit 0 of set 41 written by every
update in the bank, bit 0 of set 239 written in every cycle, and bit 1 of set 113 written by
every other set's update and never by its own. ``test=replace`` filled each set and set its bits
again before it checked that set's victims, and the set that ran beside it in the same bank wrote
the same bits at about the same time, so none of the three showed. The new last part of the run
reads every set's victim right after other sets' fills have written bits that point elsewhere.
Each mutant then sends its set's fill to another way, and the next round's request for the
block that should have been evicted hits without a walk (for the first, block 0x015e0a5 in set
41 of bank 0 in the sixth round).

At the crossbar partition, three survivors now fail the order checks of ``test=latency``: the
age class of port 6 left at 4 instead of 0 after a request went straight through, so its next
request beat a request of port 3 that was a cycle older; port 1's second-pass pick at bank 1
held at 0; and port 4 kept in the comparison of port 1's second-pass pick after port 4 had a
first-pass pick elsewhere. In the last two a bank stays empty in a cycle in which two ports ask
for it (bank 1 and bank 2 in their first failures).

These survive, and we know of no test at the ports that reaches them:

* The readout's fetch source seen as a readout word for a retry word. It only matters while the
  entry being read has seven replays in flight. The words of a list are read one after another
  through the parking SRAM's next pointer, so one is fetched every other cycle at most, and a
  replay comes back six or seven cycles after it is taken, so no more than four are ever in
  flight.
* The reset of the registered ``inv_done``. Without it, ``inv_done`` can carry the table's
  done into the first cycle of a core reset, but the table's own flag and the top's sequencer
  are cleared by the same reset, so nothing leaves the top.
* The done flag of a miss-queue item also taken for misses. It sets only the written bit that
  misses never read. An earlier run proved it equivalent, and this one ran out of time for the
  proof.
* Port 6's queue entry 1 loaded whenever it is empty. An empty entry is never read, so this is
  equivalent as well, and the proof ran out of time.
* Bit 4 of port 3's age class set after 7 cycles instead of 15, and bit 2 of the wait counter of
  port 7's fourth entry inverted. Both move one port's requests into a neighbouring age class,
  so they change only which of two requests for one bank goes first. No directed case of
  ``test=latency`` puts a request of those ports into the window, and in none of the bursts we
  ran does either mutant make a request follow one that had waited less than half as long,
  which is all the bench requires there.

At the top, where the mutants are drawn per instance, the pseudo-LRU set decodes of banks 0 and 2
that survived in CI are now caught by ``test=replace``. Four survive. Bank 3's ``init_done``
raised during its tag sweep is hidden, because the crossbar partition waits for all four banks,
which finish together. The parking SRAM's read turn held at 0 and port 4's request for bank 2
left out of the second pass's comparisons change only when a read or a grant happens. Bit 5 of
port 4's wait counters held at 0 makes a request that has waited 32 cycles look new again,
which changes only the order of requests that have waited that long.

The sign-off runs on the changed miss-merge table left four more survivors. Each was put by
hand into a copy of the RTL, with the same power-up values of ones that the mutant runs use
and without the RTL assertions, and the bench as it is now was run on it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Seen by
   * - walk credit count of bank 3 for the fourth outstanding take, high bit held at 0
     - The fourth take forgets two of the bank 3 fills older than it. Its credit leaves before
       they are sent, and the early fill then answers the walk.
     - ``test=merge +then=early_fill``, timeline D: page fault for port 7 ``req_id`` 0x366
       (subpage 10 of block 0x01e0ca) at cycle 24721, from the early fill that maps only
       subpage 2
   * - bank 3's answer marks never written (left at their power-up ones)
     - Every fill done of bank 3 counts as an answer. The early fill's done comes back after the
       answer has passed and starts the readout too soon, so lookups that read the set before
       the answer was written re-arm the entry.
     - ``test=merge +then=early_fill``, timeline C in bank 3: block 0x0019c5d walked twice
   * - bank 0's set 103, bit 1 written with set bit 2 inverted (by set 99's updates)
     - The first part of ``test=replace`` ran set 103 only in bank 3, and in the victim rounds
       sets 99 and 103 of bank 0 had the same history, so they wrote the same bit.
     - ``test=replace``, sets 96 to 111 in the other banks: block 0x014519d hit in bank 0's
       set 103 where the tree had evicted it
   * - miss-queue slot 18 also loaded when the tail is 16 (``tail`` bit 1 held at 1)
     - Slot 18 is then written with an empty word. It holds a live item only when the queue
       has 30 or more of its 32 items, which no run reached.
     - not seen (see below)

Each of the first three fails with seeds 1, 2, 3 and 5 of its run, and the RTL as it is passes
the same runs and seeds. The slot 18 fault needs the queue at 30 items or more at the moment the
tail reaches 16 with one or two arrivals. With a counter of the queue's items added to the faulty
copy, the twelve runs and six extra bursts of 112 to 224 misses from all eight ports (two of them
with ports 0 and 4 holding response ready low) never held more than 22 items, and all passed.
After these parts the twelve runs took 18.3 s together under ``make -f tb/bench.mk bench JOBS=4``.

We then looked at what bounds the queue. The counts bound the misses but not the fill dones:

* A bank gets a lookup only while its count is at most 5, and two of its lookups are not yet
  counted, so lookups alone leave at most 7 items of a bank in the queue, 28 in all. Such a
  burst from all four banks arrives over seven cycles while the queue takes one item per cycle,
  which fits the 22 seen.
* Fill dones are not throttled. A bank's count can pass 7 only through fills that pass the table
  after its last lookup, and each bank has two fill credits on a loop of about 11 cycles. Fills
  that no walk asked for, sent to all four banks as fast as the credits allow, gave 0.62 fill
  dones per cycle, and 0.73 as stale fills (a stale walk of their context was out), which skip
  the read.
* Above 16 items the queue is urgent, and the decision stage takes one item per cycle. It loses
  a cycle only to an overflow word, which goes ahead of the queue, and to the SRAM write of a
  rejected replay while it holds a miss or an overflow word. Both come from SRAM reads, and an
  urgent queue lets a read through only in a cycle in which the decision stage holds a fill done
  or nothing.

A replay is rejected only while its bank is not throttled, and an overflow word comes at most
every fifth cycle. Fill dones of three banks at their limit and misses of the fourth, each held
up once by a rejected replay or an overflow word, balance by these rates at up to about 30
items. The counts therefore do not rule 30 out, and the survivor stays open. We did not reach
it. A copy of the bench with the counter and two flood parts (fills that no walk asked for,
stale or written, in two to four banks at the credits' rate, with misses from every port,
merged misses on walks that the walker holds, and two to six ports holding response ready low)
held at most 23 items, and the twelve runs with the set hold part below at most 22.

The CI run of commit a63e62f, with these parts, caught 90% of all and 85% of control mutants at
the top, 100% and 100% at the bank and 90% and 90% at the crossbar partition. It drew one new
survivor at the top, entry 13's stored bank bit inverted, with which that entry's set hold
watches another bank. No run put entry 13 in a hold while a fill of its set arrived. The second
part ``test=evict +then=set_hold`` now does that for each entry in turn. With the fault put by
hand into a copy of the RTL as above, it fails with seeds 1, 2 and 3, each time in the round of
entry 13 (with seed 1, port 7 ``req_id`` 0x2f6, subpage 5 of block 0x01834f5, gets a page
fault at cycle 23171, because the walker's own fill that maps only subpage 9 was written over
the answer before the replays read the set). The RTL as it is passes the same seeds. With the
new part the twelve runs took 26.6 s together under ``make -f tb/bench.mk bench JOBS=3``, with
layout runs on the same machine.

The CI run of commit 0bc7624, with ``test=evict +then=set_hold``, the answer mark written a cycle
later and the miss queue's overflow check, caught 93.3% of all and 85% of control mutants at the
top, 100% and 100% at the bank and 90% and 90% at the crossbar partition. Its survivors are those
described above (the readout fetch held back, the ``inv_done`` reset, the allocator's age classes
and second pass, a port queue entry loaded when free, wait counter bits, bank 3's ``init_done``,
the parking SRAM's read turn) and the miss queue's slot 18. Entry 13's stored bank bit no longer
survives.

A later sign-off run at the top left one more survivor, the late mark of the readout's fetch
register toggled in every cycle in which no word is loaded. A word waits in the fetch register only
while the replay register still holds the word before it, because the replay's bank is throttled or
the entry has its full count of replays in flight. After an odd number of cycles of waiting, the
toggled mark turns ``may_fault`` off for a word of the walked subpage after a written fill, which
then misses, re-arms the entry and walks again, and on for a late word. No run made such a word
wait after a walk fault, so the last part of ``test=latency +then=hit_throttle`` now does. Six
other ports flood bank 1 with misses just as the faulted block is read out, and a probe of the
fetch register in a copy of the bench showed four of the twelve words waiting there, one for three
cycles and three for one cycle (the same with seeds 1 to 5). With the mutant put by hand into a
copy of the RTL, the run fails with seeds 1, 2 and 3: subpage 6 of block 0x001d282 is walked three
times (at cycles 6269, 6498 and 6547 with seed 1), because port 0 ``req_id`` 0x1fb and port 1
``req_id`` 0x26f and 0x26d waited an odd number of cycles and lost ``may_fault``. The RTL as it is
passes the same seeds. The other direction is not checked. A late word that gains the flag answers
with the fault of the fill before it, one walk early, and the reference model accepts that fault. With
the new part the twelve runs took 14.6 s together under ``make -f tb/bench.mk bench JOBS=3``.

The CI run of commit 1a54708, with the response-credit rule, ten places per port and this part,
caught 93.3% of all and 85% of control mutants at the top, 100% and 100% at the bank and 93.3% and
90% at the crossbar partition. The late mark no longer survives. The survivors are those
described above: bank 3's ``init_done``, the miss queue's slot 18, the parking SRAM's read turn,
the second pass's comparison and bit 5 of a wait counter at the top, and the ``inv_done`` reset,
an age class bit, port 6's entry 1 loaded when free and a wait counter bit at the crossbar
partition. The CI run of commit cbf4f1a, with sixteen places per port and the bank stored in the
miss queue's slots, gave the same rates and the same survivors.

Coverage
~~~~~~~~

Sign-off counts the lines and branches of each level's own RTL over all runs, and the bar is
90% of each. No exclusion is needed. The figures below come from the "after" runs above, on
the RTL of commit 4bf1c37.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``tlb_bank``
     - 187 of 187 (100%)
     - 76 of 76 (100%)
   * - ``tlb_xbar``
     - 837 of 837 (100%)
     - 328 of 328 (100%)
   * - ``gurk_tlb`` (the whole design)
     - 1,264 of 1,266 (99.8%)
     - 496 of 499 (99.4%)

At the top, the branches not taken are the ``test_mode`` arm of the reset synchronizer, the
sequencer waiting for ``init_done`` (a write to INV_CTX during the tag sweep) and its default
state, which no state code reaches; the two lines missed are that default state's. CI runs the
coverage check with the other function checks.

Four-state reset and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check ran on the newest netlist or database that the level had when it was run.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Result
   * - reset, RTL
     - the RTL, elaborated by Yosys
     - pass, 431 cycles
   * - reset, ``tlb_bank``
     - final.v of the bank's final database
     - pass, 333 cycles
   * - reset, ``tlb_xbar``
     - final.v of the routed partition (RTL of 4bf1c37)
     - pass, 338 cycles
   * - reset, ``gurk_tlb``
     - the top's synth.v with the bank's final.v and the crossbar partition's synth.v
     - pass, 431 cycles
   * - scan shift, ``tlb_bank``
     - sign-off's netlist of the final database, 8 chains, 1,876 flops, longest 235
     - pass, 53 s
   * - scan shift, ``tlb_xbar``
     - sign-off's netlist of the routed partition (RTL of 4bf1c37), 20 chains, 11,734 flops,
       longest 587
     - pass, 137 s
   * - scan shift, ``gurk_tlb``
     - the top's clock-tree database with the bank's sign-off netlist and the crossbar
       partition's clock-tree database, 61 chains, 23,985 flops, longest 593 (4,779 of the
       top's own)
     - pass, 404 s

The same scan shifts had passed on the earlier scan databases of the crossbar partition and the
top. The crossbar partition's two rows come from its routed netlist. The top has no routed
netlist yet, so its rows rest on the earlier databases and must be repeated when one appears.

How the checks were seen to fail
--------------------------------

Before the RTL existed, the bench ran against a behavioural stand-in of the top level, written
for that purpose and kept out of the repository. Each fault below was put into the stand-in on
its own, and the runs that failed are listed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that failed
   * - every replay may page-fault, not only the walked subpage's (R1)
     - merge, invalidate, evict, reset, stall, both random runs
   * - a fill with another ``pbase`` merges into the held subpages (S1)
     - merge, invalidate, evict, reset, both random runs
   * - a stale fill is written, and the sweep clears nothing at its end
     - invalidate
   * - ``cluster_req_ready`` not gated by the reset (R5)
     - reset, random with seed 2
   * - one cycle more on every hit
     - latency
   * - the miss-merge table kept across a core reset (S2)
     - reset, random with seed 2
   * - a walk fault overwrites a held block's word
     - merge
   * - ``cluster_rsp_valid`` depends on the cluster's inputs in the same cycle
     - invalidate, reset, stall, both random runs

The registers run is left out of the table: in that round it failed on every stand-in, the
correct one included, because it sent 24 misses at once to a 16-entry table, where the overflow
list may count a block's misses twice. It now sends them in two batches of twelve.

On the RTL, the bench's new checks were seen to fail through the mutants above:
``test=replace`` caught every pseudo-LRU mutant of the bank's draw, and the all-subpage merge and
the full-table walk after the merge rounds caught the bank's merge and the table's in-flight
count. The victim rounds of ``test=replace`` fail on each of the bank's three pseudo-LRU
survivors, and the order checks of ``test=latency`` on three of the crossbar partition's, each
run alone on sign-off's mutated RTL with the bench as it is now (see Mutants). With the
invalidate-done flag kept over a new start in a copy of the RTL, ``test=invalidate`` fails with
STATUS 0x7 right after the start. The starved readout is a failure of the RTL itself.

The RTL's own assertions start after the first reset and are left out of synthesis. Two were
seen to fail on copies of the RTL, each with ``test=merge +then=early_fill``. With the answer
marks never written, the check that a fill done reads only a written mark stops the run at
313 ns (bank 2). With the miss queue's limit set to 4 items, its overflow check stops it at
3,634 ns with 7 items. The unchanged RTL passes every run with both checks in place. Nothing in
the RTL holds fill dones back when the miss queue is full; the throttles leave room for lookups,
and fill dones rely on the queue draining faster than their credits come back (see Mutants, slot
18), so the overflow check guards that margin in simulation only.

The four-state reset check failed on a copy of the RTL with the reset taken out of the output
station's ``head_valid_q``: ``cluster_rsp_valid`` is unknown on all eight ports and
``walker_req_valid`` with it from 38.5 ns, the first edge after the reset gate opens, and it ends
with ``RESET-X FAIL 848 unknown samples``. On the bank's final netlist with the D input of
``reset_n_q_reg`` cut, every control output of the bank stays unknown and ``init_done`` never
rises (``RESET-X FAIL 846 unknown samples``). On the bank's sign-off netlist with the scan input
of ``u_plru.bits[370]_reg`` moved to the flop before it, the scan shift reports chain 3 coming
out after 234 of its 235 flops and the flop at position 101 not holding its bit, and ends with
``SCAN SHIFT FAIL``. Both checks fail, and say why, when a level has no netlist or database.

What is not covered
-------------------

The bench sees only the top's ports, so it cannot tell a hit from a replay. It predicts the exact
pseudo-LRU victim only in ``test=replace`` and in the directed parts of ``test=evict``, where
every set's requests run one at a time as the specification requires; elsewhere it checks only
what every order gives. The first part of ``test=replace`` runs set *s* in bank *s* mod 4 only,
and its last part takes every set of every bank, but only in full sets with every page mapped. A
page fault is accepted for any request whose own subpage was walked and found unmapped since the
last reset, even one accepted long after that walk, because the time from a fill to its last
replay is not bounded in the specification. An ok response is accepted from any visible fill of
its block, so a design that kept a translation it should have dropped, without an invalidate, is
not caught unless a directed part counts the walks. Hit latency is measured only where no bank
conflict is possible, and the bound of about 20 cycles that the bank pipeline model gives for a
command under load is seen only as a miss answered within 3,000 cycles. The window of
``model_replay_after_refill`` is inside the table and may not be reached from the ports. Counter
wrap-around and ``test_mode`` are not exercised by the bench; scan shift is simulated only on
netlists.

The allocator's age order is checked only in ``test=latency``: exactly in its directed cases,
where the two requests fall in different classes of waiting time, and in its bursts only
against a request that had waited less than half as long. Elsewhere a request may be overtaken
by younger ones of other ports for as long as it is answered within the run limits. The
specification said "oldest first", but the RTL compares requests by age class (waits of 1, 2,
4, 8, 16 and 32 cycles) and gives a tie to the lower port. In the first burst on bank 0, port 1
``req_id`` 0x1e7, taken at cycle 3095, is answered after port 0 ``req_id`` 0x171, taken at
cycle 3096. The specification, section Hit latency, now gives the age-class order (review row
I5). The bench does not yet check that order exactly within a class, only its half-as-long
consequence. The case is kept as ``age_order_in_burst`` under tests/cases/, and the run still
fails with it under ``+strict_order``, which asks for exact age order and is in none of the
bench runs.

Fills that no walk asked for reach blocks that requests wait on only in ``test=early_fill``. The
other runs send them for blocks that no request uses at the time.
Verilator has no unknown values, so X propagation is checked only by the reset checks, and only
on the control outputs.

The shared-block part of ``test=stall`` tells a readout that waits at a stalled port's replay
from one that goes on, but not a replay issued at once from one that is set aside and looked up
again later, as under the earlier credit rule. Without a fill that evicts the block in between,
such a late lookup still hits, so only ``replay_credit`` shows that difference. The bench sees
the overflow list only through MISSES and the walks (112 blocks looked up, 16 walked), not how
long a block waits on it. The three merge rounds with walk faults let their fills go 0, 60 and
120 cycles after the requests are queued and do not check how many requests are parked by then.
The checks of MISSES take the specification's sixteen requests per port inside as exact.

Hits under waiting misses are checked on one port streaming to one bank, with nine misses
waiting (exact latency) and with eleven (rate only). Other counts of waiting misses, hits over
several banks and misses that wait while other ports send are not run, and the latency with
eleven misses waiting is printed but has no bound, because the interface gives none.
