Protocol models
===============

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