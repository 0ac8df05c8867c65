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
random point between two edges of their own clock, never on an edge. Both resets fall from 1 to 0
20 ps into the run, so that the asynchronous assertion acts before the first edge.

Cluster ports
~~~~~~~~~~~~~

Each port has a request queue. Its head is offered with ``cluster_req_valid`` held until the
transfer, as the specification requires, and a run either fills the queues directly or lets a
generator keep them topped up. Request ids count up per port and skip every id that is still
unanswered on that port. Response ready is drawn every cycle with a per-port probability, or held
at 0 for as long as a run asks. Every input of the core clock's ports changes at the falling edge
of ``clk``, half a cycle before the edge that samples it.

Page walker
~~~~~~~~~~~

The bench owns the page table. A page is a hash of ``{ctx, block, subpage}`` and of a version
that a run can bump for one block or a whole context, so the table needs no storage. A run can
also set single pages by hand. The table can leave pages unmapped, put some pages of a block in a
second 2 MB region (another ``pbase``), and give a block or its second region restricted
attributes, each with a set probability.

The walker takes walk requests with a random ready and answers each one once, after a random
delay and in random order relative to other walks. A fill maps the walked page and, with a set
probability each, the other pages of the same region, so most fills are partial. A walk of an
unmapped page gives a fill with no valid subpage and a random ``pbase``, ``kind`` and ``attr``,
or, with a set probability, a fill that maps pages of another region of the block. A fill is
normally built when it is offered. A run can instead build it when the walk is taken, so that an
old translation is on its way while an invalidate runs. The walker can also hold every fill, or
the fill of one block, and it can hand over fills that no walk asked for. When ``rst_n`` is
asserted, it drops every walk it has taken and every fill it has not handed over, as the
specification requires of the real walker.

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
after that invalidate's write began. Fills that no walk asked for count as taken when they are
handed over.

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
       and ``op``.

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
 At the end of every run, every request accepted since the
last core reset must have been answered, no walk may be outstanding, and the design must be
idle: for 100 cycles no response or walk is offered, every port is ready, HITS and MISSES do not
move, and STATUS shows the TLB initialized with no invalidate running.

Runs
----

Each run is named by its plusargs, and every run takes ``+seed`` (1 by default) for its random
choices. The runs are short enough to stay within the bench limit of 40 seconds for all of them
together.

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
       the first edge at which its response is offered, must be at most 10.
     - R6, I1, I2
     - ``hit_latency_max``, ``hit_latency_min``
   * - ``test=merge``
     - Ports 0 and 5 miss block 0x0123456 of context 5 on subpages 3 and 9, with the fill held
       until both wait and fills that carry only the walked subpage: both mapped, subpage 3
       unmapped, subpage 9 unmapped. Each case needs exactly two walks and the exact answers.
       Then rounds of eight ports on one block each, with partial fills, unmapped pages, second
       regions, restricted attributes and mixed walk faults, where a block of one region may be
       walked at most once per subpage asked for. Then the fill merge rule by hand: a fill with
       another ``pbase``, ``kind`` or ``attr`` drops the held subpages (one walk more, and the
       old page still answered right), one with the same values keeps them (no walk), and a walk
       fault leaves a held block as it was, or merges the other pages of the held region that it
       maps. Also lookups in every cycle while a fill travels
       (one walk only), fills that no walk asked for, two contexts on one block, and hits
       streaming on one set while fills land in it.
     - R1, S1, I3
     -
   * - ``test=invalidate``
     - A fill that read the page table before an invalidate, with one request before and one
       after the invalidate, both of which must end in a page fault. Then traffic in two contexts
       with hits, merged misses and cold misses. Four times, twelve requests wait on one block
       whose fill was built before the context is remapped, the invalidate starts with that fill
       held, the fill is let go, and the traffic goes on through the sweep. STATUS[1] must read 1
       right after the write, and a second write to INV_CTX during the sweep must be ignored. At
       the end every block of the other context must still hit.
     - R2
     -
   * - ``test=overflow``
     - From a cold table, seven ports miss 105 distinct blocks with every fill held. The walks
       must reach 16, the table's size, and no more, while port 7 streams 300 hits that must all be answered. The
       fills are then let go. Done twice.
     - R3, S5
     - ``walks_outstanding_max``
   * - ``test=evict``
     - Requests wait on every port through the power-up reset and must be taken in the first
       cycle that the ports are ready, and answered from walks. Then six blocks of one set: four
       stay in four ways, the most recently used way survives a fill, and six blocks cycle
       through the set from every port. After a set invalidate, a new fill must take the freed
       way. After four fills and hits on the third and first block, a new block must evict the
       fourth (way 3, as the bank pipeline model's case gives the tree), and two new blocks the
       second and fourth. Then the model cases on one set below, and fills, misses and an
       invalidate sweep while every port keeps one bank busy, where each miss must be answered
       within 3,000 cycles.
     - R4
     -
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
       least half as many as in the 500 cycles before the stall. Then port 0, with responses
       waiting, shares a block with port 1, which must be answered while port 0 stalls. Last,
       ports 0, 1 and 2 hold their response ready at 0 with fifteen parked misses each and ten
       hits behind them, with the fills held until 16 walks are out. Once the fills are let go,
       all 45 blocks must be filled and a new miss of port 3 answered while the three ports still
       stall.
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
   * - ``test=random +seed=2``
     - The same with another seed, with core resets and register-port resets among the phases.
     - R5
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
     - port 1 answered while port 0 stalls with responses waiting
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
than a simulation of the RTL text. The check was seen to fail once: with the reset taken out of
the response station's control flops in a copy of the RTL under build/tb/, it reports
``cluster_rsp_valid`` unknown from the first edge after reset on all eight ports, and
``walker_req_valid`` soon after, and ends with ``RESET-X FAIL``. On the RTL itself it passes
after 431 cycles.

Running
-------

.. code-block:: sh

   make -f tb/bench.mk bench      # every run, with its verdict, time and figures
   make -f tb/bench.mk reset-x    # the four-state reset check

Both build under build/tb/. A bench run passes when its last line, apart from the simulator's own
closing lines, is ``BENCH PASS``. A failing check prints ``BENCH FAIL`` with the port, cycle and
transfer, raises an error and ends the run.

Results
-------

All eleven runs pass on the RTL with the miss-merge table at 16 entries.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - ``hits_per_cycle`` 3.683 (the specification's minimum is 3.2)
   * - ``test=latency``
     - pass
     - ``hit_latency_max`` 10, ``hit_latency_min`` 10 (the limit is 10)
   * - ``test=overflow``
     - pass
     - ``walks_outstanding_max`` 16
   * - the other eight runs
     - pass
     -

All eleven took 15.3 s together under ``make -f tb/bench.mk bench``. Each run was also
repeated with seeds 2 to 16, and the random run with seeds 17 to 70, all passing, with
``hits_per_cycle`` between 3.657 and 3.713. An earlier
version of the RTL failed ``test=random +seed=2``: port 7 took two responses for ``req_id``
0x0ab (context 0x121, block 0x01f65e2, subpage 6, write), at cycles 11292 and 11305, for one
request taken at cycle 11205, while its response ready was low for much of the time. The RTL
that followed no longer fails it, and no seed has reproduced it since. ``+trace`` prints every
transfer of a run, which is how the history above was found.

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

The four-state reset check was seen to fail as described under Four-state reset check.

What is not covered
-------------------

The bench sees only the top's ports, so it cannot tell a hit from a replay. It checks the
pseudo-LRU tree only in the one sequence that the bank pipeline model's case gives, because the
specification does not fix the tree; elsewhere it checks only what every order gives. A page fault is accepted
for any request whose own subpage was walked and found unmapped since the last reset, even one
accepted long after that walk, because the time from a fill to its last replay is not bounded
in the specification. An ok response is accepted from any visible fill of its block, so a
design that kept a translation it should have dropped, without an invalidate, is not caught
unless a directed part counts the walks. Hit latency is measured only where no bank conflict is
possible, and the bound of about 20 cycles that the bank pipeline model gives for a command
under load is seen only as a miss answered within 3,000 cycles. The window of
``model_replay_after_refill`` is inside the table and may not be reached from the ports.
Counter wrap-around, scan shift and ``test_mode`` are not exercised. Fills that no walk asked for
are sent only for blocks that no request uses at the time, because the specification does not
say what such a fill does to a walk of the same block in flight. Verilator has no unknown
values, so X propagation is checked only by the reset check, and only on the control outputs.
