Bank
====

The bank ``tlb_bank`` holds 256 sets of four ways, each way a sectored entry for one 1 MB block.
It is placed four times. Every cycle it can take one lookup from the crossbar partition and
returns its result exactly three edges later, whatever else it is doing. Fills and set
invalidates are written by one read-modify-write engine in the cycles that carry no lookup, so a
lookup is never stalled. After a core reset the bank clears its tag SRAM before it raises
``init_done``.

The set is stored in five SRAMs of 256 x 128 bits that share one address. The tag SRAM holds the
four 32-bit tag words of a set (way *w* in bits 32\ *w* + 31 to 32\ *w*), and each way has its
own subentry SRAM with the 128-bit subentry word. A lookup reads all five in one cycle, and a
write of the engine writes whichever of them change in one cycle.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Storage
   * - input register, SRAM port, read stage, reset sweep
     - ``tlb_bank_input``
     - lookup (E3 and E4), sweep counter
   * - compare stage and engine capture
     - ``tlb_bank_compare``
     - compare register (E5), the engine's copy of its read
   * - result stage
     - ``tlb_bank_result``
     - result register (E6)
   * - fill and set-invalidate engine
     - ``tlb_bank_engine``
     - two commands, state
   * - pseudo-LRU
     - ``tlb_bank_plru``
     - 3 bits for each of 256 sets
   * - tag SRAM, subentry SRAMs
     - ``tlb_sram_256x128`` (``u_tag_sram``, ``g_way[0..3].u_way_sram``)
     - 5 macros

Lookup pipeline
---------------

A lookup moves one stage per edge and is never held.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle after the edge
   * - E3
     - input register (``lookup_valid``, ``lookup_data``)
     - SRAM address select: the lookup's set if there is one, else the reset sweep's set, else
       the engine's
   * - E4
     - SRAM input latch, read stage register with the lookup
     - read data about 220 ps after the SRAM clock; tag and context compare of four ways,
       subpage select in each way, way select
   * - E5
     - compare register: the lookup, hit and its way, the selected subpage, ``pbase``, ``kind``,
       ``attr``
     - status and result format
   * - E6
     - result register (``result_valid``, ``result_data``), pseudo-LRU update
     -

We moved the way select into the compare stage, ahead of the plan's split, because the engine
needs the matching way's whole subentry word at the same point. The select is an AND-OR over the
four ways, which is safe because a block is never held in two ways of a set. The compare register
then needs 37 bits of the matching way instead of four ways' worth, and the last stage only forms
the status and the payload. SRAM read data is taken only in the cycle after a read: the compare
register is loaded only for a lookup and the engine's copy only for an engine read.

The lookup's result follows the specification's response table. A hit with a valid subpage
answers ok, or a permission fault when ``attr`` does not allow the ``op`` (prefetch is always
allowed). A hit on the block without the subpage answers a page fault only when ``may_fault`` is
1, and misses otherwise. Everything else misses, and the miss carries ``{op, ctx, vpn}``.

Engine
------

The engine does fills, stale fills and set invalidates one at a time, in the order of the fill
channel. A command first passes an input register, which loads in every cycle, and then waits in a
queue of ``FILL_CREDITS`` (2) entries whose head is always entry 0, so the head's fields go straight
from flops into the merge and the SRAM address. The input register is there for the queue's clock
gates. Enabled straight from ``fill_valid``, they were clocked late by the enable's own delay, and
the routed bank then missed setup by 53 ps on ``fill_data`` in its first sign-off run. A credit
counts a command in the input register as well as in the queue. A command passes through four
states.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
   * - start (a command at the head)
     - the input register holds no lookup: a fill or set invalidate issues its read, a stale fill
       its write slot
   * - read busy
     - after one cycle, when the compare stage copies the tag word, the matching way's subentry
       word, the hit, the per-way context match and the write way
   * - write wait
     - the input register holds no lookup: the merged words are written
   * - write busy
     - the write's slot reaches the result register: the command leaves the queue, its credit
       pulses on ``fill_credit``, and a fill or stale fill puts its fill done into that result slot

Because the fill done takes the result slot of the write, every lookup that read the set before
the write has left the bank before it, and every lookup that leaves after it read the new
contents. Commands are serialized by the engine itself, so no second read can see a set between a
read and its write, and the lock on the set is simply the engine's state from read to write.

``slot_request`` is registered. It is 1 while a command waits and stays up through a command's
read, so the crossbar partition keeps leaving empty cycles for the write. It drops while the last
command's write travels to the result register. Under the crossbar partition's promise (one empty
cycle within 4 cycles of seeing the request), the engine waits at most 7 cycles for either slot,
which the bank pipeline model shows, and a command takes about 14 cycles from its arrival at an
idle engine to its credit under full lookup load.

.. list-table:: SRAM use by slot
   :header-rows: 1

   * - Slot
     - Tag SRAM
     - Subentry SRAMs
   * - lookup
     - read
     - read all four
   * - engine read
     - read
     - read all four
   * - fill write, block not held
     - write (new tag word for the victim)
     - write the victim's way
   * - fill write, block held
     - idle
     - write the held way if the fill maps a subpage, else idle
   * - set invalidate write
     - write (valid bits cleared)
     - idle
   * - stale fill, idle cycle
     - idle
     - idle
   * - reset sweep
     - write zero
     - idle

Fill merge
----------

A fill carries ``ctx``, ``block`` and a whole subentry word. The engine compares the block's tag
and context with the four tag words it read, and writes as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Written
     - Fill done
   * - block held, fill maps at least one subpage, same ``pbase``, ``kind`` and ``attr``
     - subentry word: the fill's subpages with valid 1, the stored ones for the rest
     - written 1
   * - block held, fill maps at least one subpage, other ``pbase``, ``kind`` or ``attr``
     - subentry word: the fill's word, the stored subpages are dropped
     - written 1
   * - block held, fill maps no subpage (walk fault)
     - nothing
     - written 1
   * - block not held
     - victim's tag word (valid, ``ctx``, tag) and subentry word (the fill's, even without a
       valid subpage)
     - written 1
   * - stale fill
     - nothing
     - written 0
   * - set invalidate (set ``block[9:2]``)
     - tag word with valid cleared on every way of that ``ctx``
     - none, the credit only

The second case is what keeps a partial fill from another 2 MB region from corrupting the
subpages already held. For example, with subpage 0 of a block held at ``pbase`` 0x12345 and a
fill for subpage 7 at ``pbase`` 0x54321, the entry becomes subpage 7 alone. Subpage 0 misses
next time and is walked again, where keeping it would have answered it with frame
{0x54321, ``offset[0]``}.

Pseudo-LRU
----------

Each set has three bits in flops. Bit 0 points at the half that holds the victim (0 for ways 0
and 1), bit 1 at the victim within ways 0 and 1, and bit 2 within ways 2 and 3. A use of way *w*
points the bits away from it. Hits with a valid subpage (ok or permission fault) update the bits
in their result cycle, and so does every written fill for its way, including a walk fault on a
held block. Page faults, misses and set invalidates leave them alone.

The victim of a fill is chosen in the cycle after its read: the lowest invalid way of the tag word
it read, or, when all four are valid, the way the bits point at in that cycle. After fills into
ways 0 to 3 and hits on ways 2 and then 0, for example, the next new block replaces way 3 and the
one after it way 1. A hit that lands between a fill's read and its write may touch the chosen way;
the fill still replaces it.

Reset sweep
-----------

``rst_n`` is registered once on entry and resets every control flop synchronously. While the
sweep runs, the SRAM address comes from an 8-bit counter and the tag SRAM writes a zero word to
one set per cycle, and the same counter clears that set's pseudo-LRU bits, so those need no reset
of their own. ``init_done`` rises 256 edges after the first edge that sees ``rst_n`` high and
stays up until the next reset. The crossbar partition sends no lookup and no command before it.
The subentry SRAMs are not cleared, because no path reads a subentry word of an invalid way.

Size and timing
---------------

.. list-table:: Flops
   :header-rows: 1

   * - Group
     - Flops
   * - pseudo-LRU
     - 768
   * - command queue (clock-gated)
     - 340
   * - engine's copy of its read (clock-gated)
     - 262
   * - compare register (107 clock-gated)
     - 109
   * - input register and read stage (67 clock-gated)
     - 138
   * - result register (68 clock-gated)
     - 69
   * - engine state, sweep, reset and the rest
     - 19
   * - total
     - 1,705

Synthesis with the flow's script maps the bank to 8,462 cells, 1,705 of them flops, before scan
insertion and placement, plus six clock gates and five SRAMs. That is well under the plan's
estimate of 20,000 cells. The bank's outline is set by its SRAM row rather than by its logic.

The longest paths with ideal clocks at SS, after synthesis, are the engine's merge into the
subentry SRAMs' write data (180 ps of slack, against the SRAMs' 50 ps setup) and the compare
stage from the SRAM read data into the engine's copy (236 ps). The SRAM clock, hung 30 to 50 ps
ahead of the registers, takes that much from the first and gives it to the second. The address
path has 418 ps of slack, because its select depends only on the input register's valid bit and
the sweep's flop. ``fill_valid`` reaches only the queue's clock gates, and the queue's data select
depends on flops alone, so the fill port keeps about 100 ps of its 227 ps budget. The input
register is the one wide register without a clock gate. Under load it takes a new lookup in most
cycles, so a gate would save little and would put ``lookup_valid`` on a gate's enable as well.
