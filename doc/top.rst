Top level
=========

The top level ``gurk_tlb`` holds the logic that faces the outside of the block: a request
station and a response station for each of the eight cluster ports, the walk queue and fill
steering toward the page walker, the invalidate-by-context sequencer, the register port and the
reset synchronizers. Everything else is in the crossbar partition (``u_xbar``) and the four banks
(``u_bank0`` to ``u_bank3``), which the top instantiates without parameter overrides. Every signal
between the top and the crossbar partition is registered on both sides, and every flow of work
across that boundary is paced by credits, so no ready signal crosses it.

The stations sit in the north region under the cluster pins. The walker interface, fill steering,
sequencer, register port and reset synchronizers sit in the south region, next to the crossbar
partition's south side.

.. list-table:: Units of the top
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Storage
   * - request station
     - ``tlb_top_req_station``
     - 8
     - two requests of 58 bits
   * - response station
     - ``tlb_top_out_station``
     - 8
     - four responses of 48 bits
   * - walk queue
     - ``tlb_top_out_station``
     - 1
     - four walks of 48 bits
   * - fill steering
     - ``tlb_top_fill``, ``tlb_top_fill_queue``
     - 1, 4
     - input register, two commands of 170 bits per bank, output register, four walk takes with
       their fill counts
   * - invalidate sequencer
     - ``tlb_top_sequencer``
     - 1
     - state, context, set counter
   * - registers, core side
     - ``tlb_top_registers``
     - 1
     - command, read data, CONTROL, four 32-bit counters
   * - register port, ``clk_reg`` side
     - ``tlb_top_reg_port``
     - 1
     - read data, acknowledge
   * - resets
     - ``tlb_top_resets``
     - 1
     - four synchronizers, one reset register, nine gate synchronizers

A first synthesis of the top with both partitions as black boxes gives about 10,950 generic
Yosys cells, of which 4,789 are flops and 65 are clock gates, and about 11,300 cells when mapped
to the ASAP7 library without placement. Both are estimates. The fill steering is the largest unit
(about 3,900 generic cells), followed by the response stations (about 3,700).

Request stations
----------------

Each request station is a two-entry skid buffer. The output register drives ``port_req_valid``
and ``port_req_data`` toward the crossbar partition, and a skid register behind it takes the
request that arrives while the output register cannot move. ``cluster_req_ready`` comes from a
flop that is 1 when the skid register will be empty after the edge, so the cluster never sees a
ready that depends on its own valid in the same cycle. The bank of the request is computed with
``bank_of`` on the way into the registers, and the station passes the 58-bit ``port_req_t``.

A request goes out only while the station holds a credit. It starts with 4 after reset, spends one
in the cycle it sends, and gets one back for each ``port_req_credit`` pulse. The credit loop is
four cycles. A request sent after edge *n* is in the crossbar's input register at *n* + 1, leaves
at *n* + 2 with its credit pulse, and the station counts the credit at *n* + 3 and can spend it at
*n* + 4. Four credits therefore sustain one request per cycle. The send decision uses only the
station's own credit count, so the credit pulse from the crossbar partition goes straight into a
3-bit counter and nowhere else.

A request accepted at edge E0 leaves the station in the cycle that follows and is in the crossbar
partition's input register at E1, as the hit pipeline requires. The output and skid registers load
whenever they are free, with clock gates whose enables come from flops only. The valid bits say
what the registers hold.

Response stations and the walk queue
------------------------------------

A response station holds RSP_CREDITS (4) responses: the output register that drives
``cluster_rsp_valid`` and ``cluster_rsp_data``, and three slots behind it. The crossbar partition
sends a response only with a credit, so four entries always suffice. A response that arrives while
the output register frees and no slot is occupied goes straight into the output register, so a
response sent at E8 is offered to the cluster in the cycle after E9. When a response leaves toward
the cluster (``cluster_rsp_valid`` and ``cluster_rsp_ready`` at an edge), a flop pulses
``port_rsp_credit`` in the next cycle.

With registers on both sides of the boundary the response credit loop is at most four cycles, so
a port with ``cluster_rsp_ready`` held at 1 takes one response per cycle. A cluster that holds
``cluster_rsp_ready`` low fills its station with four responses and then stops the crossbar
partition's sends to that port only.

The walk queue is the same module with WALK_CREDITS (4) entries, between ``walk_valid`` from the
crossbar partition and ``walker_req_*``. A walk that the walker takes counts in WALKS, and its
``walk_credit`` goes back through the fill steering (see Fill steering).

The free slot at the write pointer takes the incoming word in every cycle in which the slots are
not full, so the slots' clock enables wait for no valid. The output register's clock enable
depends on ``cluster_rsp_ready`` (or ``walker_req_ready``) through two gates. That is the only
clock enable of the top that depends on a port.

Fill steering
-------------

A fill from the walker is taken into an input register as it comes, and moves from there into the
fill queue of its bank at the next edge. The bank is folded from the registered block, so the port
reaches the register through no logic. Each bank has its own two-entry queue, so
a bank that is slow to return credits does not hold back fills for the others until a fill for it
reaches the input register and finds its queue full. ``walker_fill_ready`` comes from a flop that
promises that whatever the input register holds after the edge moves at the next edge. It is 1
when the register will be empty, or when the queue of its fill's bank will have room, and it stays
0 until the crossbar partition reports ``init_done``. When a fill is taken in the same cycle, its
bank is not known yet, so ready then needs room in all four queues. A fill can therefore be taken in every cycle
while the queues have room. The room is counted without the arbiter's pop in the same cycle, which
keeps the arbiter out of the path to the ready flop at the cost of an occasional idle cycle when a
queue is full.

A round-robin arbiter looks at the four queue heads and sends one command per cycle to the
crossbar partition from an output register (``fill_valid``, ``fill_bank``, ``fill_data``). A bank's
head is eligible while the top holds one of that bank's FILL_CREDITS (2) credits, which come back
on ``fill_credit`` when the bank has finished a command. No command is sent before ``init_done``.
Fills leave as CMD_FILL. The crossbar partition turns a fill of a stale table entry into
CMD_FILL_STALE.

The fill steering also returns the walk credits, because the table takes a fill as a walk's answer
only if the walker handed it over after it took the walk. The credit of each take must therefore
reach the crossbar partition behind every fill taken at or before the take, one taken at the same
edge included, and ahead of every later one. Each take notes how many fills of each bank are older
than it, in the queues and the input register, and the counts fall as those fills are sent. The
oldest take returns ``walk_credit`` from a flop in the cycle after its counts have all reached zero.
Until then, a bank's queue head is sent only while the oldest take still counts fills of that bank,
so no later fill overtakes an older one across a take. A later fill sent in the cycle of the credit
reaches the table together with it and counts as later. Set invalidates are not counted. For
example, if the walker takes a walk while a fill for bank 1 waits in a queue for a credit, fills for
the other banks that arrive after the take wait too, until the bank 1 fill has been sent and the
walk's credit has gone out.

Invalidate-by-context sequencer
-------------------------------

A write to INV_CTX while no sequence is running starts the sequencer. It waits for ``init_done``,
pulses ``inv_valid`` with ``inv_ctx``, and waits for ``inv_done``, by which time the crossbar
partition has marked every table entry of the context stale. It then steps through sets 0 to 255.
In each step it pushes one CMD_SET_INVALIDATE with the context and the set in ``block[9:2]`` into
every bank's fill queue at once, behind the fills already there, so the arbiter and the credits
carry it like a fill. A fill that was already in a queue or on its way to a bank when the sweep
reached its set is therefore written before the set is cleared. Only the command, context and set
bits are selected on the way into the queues, and the other bits of a set invalidate are cleared
on the way out, which keeps the load on the step signal small.

A step needs room in all four queues in the same cycle. When a fill in the input register and a
step both want to push, the fill goes first, but only once. The step then has priority, and
``walker_fill_ready`` stays 0 until it has gone, so neither side can starve the other.

The sweep is done when every bank has returned the credit of its set 255 command. A bank returns
its credits in command order, so when that command is sent the top notes how many of the bank's
commands are still out, including it, and the set is finished when as many credits have come back.
Fills sent after it do not delay the done.

The sweep sends 1,024 commands over one fill channel that carries one per cycle, so it takes at
least 1,024 cycles of ``clk`` (about 0.93 us) with no other fills. Each bank holds two commands, so
when a bank's credit loop is longer than eight cycles that loop sets the pace instead, at about
128 loops per sweep. Set invalidates also use the bank's empty lookup slots, so heavy lookup
traffic stretches the sweep further.

Register port
-------------

The registers live in the ``clk`` domain. ``reg_req`` is synchronized into ``clk``, and when it is
seen the held ``reg_write``, ``reg_addr`` and the 12 used bits of ``reg_wdata`` are captured. The
access is done in the next cycle, which loads the read value into a core-side read register and
raises a core-side acknowledge. The acknowledge stays high until ``reg_req`` is seen low, and the
read register is not loaded again before the next access.

On the ``clk_reg`` side the acknowledge is synchronized back. In the first cycle that it is seen
with ``reg_req`` high, the core's read value is taken into ``reg_rdata``, and ``reg_ack`` rises at
the next edge. ``reg_ack`` falls one edge after the synchronized acknowledge falls, which happens
only after the core has seen ``reg_req`` low. An access takes about four ``clk_reg`` cycles from
``reg_req`` to ``reg_ack``.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Fields
   * - 0x000
     - CONTROL
     - [0] counters enabled, 1 after a core reset. A write with [1] set clears the four counters.
   * - 0x004
     - INV_CTX
     - [11:0] context of the last sequence started. A write while a sequence runs is ignored.
   * - 0x008
     - STATUS
     - [0] ``init_done``, [1] sequence running, [2] sequence done
   * - 0x010
     - HITS
     - sum of ``event_hits``
   * - 0x014
     - MISSES
     - sum of ``event_misses``
   * - 0x018
     - WALKS
     - walks taken by the walker
   * - 0x01C
     - FILLS
     - fills taken from the walker

The address is decoded in full, so every other address, including unaligned ones, reads 0 and
ignores writes. The four counters add the registered events while CONTROL[0] is 1 and wrap at 32
bits.

Resets and test mode
--------------------

``rst_n`` is synchronized into ``clk`` by ``tlb_reset_sync``. Its output is the ``rst_n`` of the
crossbar partition and the banks, which register it once on entry. The top registers it once too,
so its own flops leave reset at the same edge as the partitions' flops. Every flop of the top that
needs a reset has a synchronous one. ``rst_reg_n`` is synchronized into ``clk_reg``, and a second
copy of ``rst_n`` is synchronized into ``clk_reg`` as well. The ``clk_reg`` side uses the AND of
the two as its reset. A copy of ``rst_reg_n`` is also synchronized into ``clk`` and resets the core
side of the handshake (the request synchronizer and the access and acknowledge flops), but none of
the registers.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Reset
     - Clock
     - Resets
   * - ``rst_n``
     - ``clk``
     - the partitions, and through one register every core flop of the top
   * - ``rst_reg_n``
     - ``clk_reg``
     - the ``clk_reg`` side of the register port
   * - ``rst_n``
     - ``clk_reg``
     - the ``clk_reg`` side of the register port
   * - ``rst_reg_n``
     - ``clk``
     - the core side of the register handshake

Each handshake output comes from a flop and is ANDed after it with the asynchronously asserted
reset of its own domain: ``cluster_req_ready``, ``cluster_rsp_valid``, ``walker_req_valid`` and
``walker_fill_ready`` with a synchronized ``rst_n``, and ``reg_ack`` with the ``clk_reg`` reset.
Each cluster port has a synchronizer of its own for its two gates (``g_port[p].u_gate_sync``), and
the walker port one for its two (``u_walker_gate_sync``), placed next to their pins. A single
synchronizer in the south region would have to reach the north edge within the 409 ps that the
cluster port's output budget leaves. These synchronizers may release a cycle apart from the main
one, which cannot be seen at the ports, because the flops behind the gates stay 0 until
``init_done``. Each therefore goes to 0 as soon as its reset is asserted, even between edges,
although the flops behind it clear only at the second edge after it. The stations decide their own
transfers from the gated outputs, so nothing is taken at an edge at which the port showed 0.

.. list-table:: What each reset alone does at the ports
   :header-rows: 1

   * - Port
     - ``rst_n`` alone
     - ``rst_reg_n`` alone
   * - ``cluster_req_ready``
     - 0 at once, and until two cycles after ``init_done``
     - no change
   * - ``cluster_rsp_valid``
     - 0 at once, the stations are emptied
     - no change
   * - ``walker_req_valid``
     - 0 at once, the walk queue is emptied
     - no change
   * - ``walker_fill_ready``
     - 0 at once, and until two cycles after ``init_done``
     - no change
   * - ``reg_ack``
     - 0 at once. An access in progress is done again after the core leaves reset.
     - 0 at once, the handshake is abandoned on both sides
   * - registers and counters
     - reset values, counters 0, a running sequence is dropped
     - no change

A request held on ``reg_req`` through a core reset is done again once the core is out of reset,
because the core side sees ``reg_req`` high again and the ``clk_reg`` side, which was held in reset
by its copy of ``rst_n``, starts afresh. A write that was done before the reset is therefore done
twice.

After a register-port reset the requester must drop ``reg_req`` and start again. The core side
drops its acknowledge at the first ``clk`` edge after ``rst_reg_n`` falls, because its own copy of
the reset is asserted asynchronously, however short the pulse. We need this because a pulse of a
few hundred picoseconds can fall between two ``clk`` edges. The core would then never see
``reg_req`` low, and a request raised in the first ``clk_reg`` cycle after the pulse would be
acknowledged with the read data of the request before it. The ``clk_reg`` side stays in reset for
two ``clk_reg`` edges after ``rst_reg_n`` rises, so it never samples the old acknowledge.

``test_mode`` bypasses every synchronizer, so the reset pins drive the resets directly while
scan controls them. The top's own scan chains (52 to 59 for ``clk``, 60 for ``clk_reg``) are tied
0 in the RTL and stitched by the flow. Chains 0 to 31 go to the banks, eight each with bank 0
first, and 32 to 51 to the crossbar partition.

Timing at the ports
-------------------

Logic between the top's ports and its flops is kept short, because the cluster ports have 500 ps
of the 909 ps period outside the block and the walker 320 ps. The longest input paths are the
bank fold of ``cluster_req_data`` (four levels of XOR and a 2:1 select into the station
registers) and, on the walker, the bank fold of ``walker_fill_data`` into the ready flop through
the queue-space select. ``cluster_rsp_ready`` and ``walker_req_ready`` reach the output register's
clock gate through two gates. Every output is a flop or a flop ANDed with a reset. With the ASAP7
library at SS, ideal clocks and no placement, every input path keeps about 165 ps of slack and
every output about 164 ps, which is an estimate until the placed design is timed.

Crossings between ``clk`` and ``clk_reg`` are ``reg_req`` and the core acknowledge, each through a
``tlb_sync``, and the held data qualified by them: ``reg_write``, ``reg_addr`` and ``reg_wdata``
into the core's command register, and the core's read register into ``reg_rdata``. The held data
paths need a maximum delay in the constraints rather than a false path. The resets cross through
their own ``tlb_reset_sync`` instances.
