Gurk-TLB plan
=============

The Gurk-TLB is the shared L2 TLB of the GPU's memory-management unit. The L1 TLBs of the eight
shader clusters send it translation requests for 64 KB pages, and it answers hits from four banks
of sectored entries, each entry covering one 1 MB virtual block as 16 subpages. Misses to the same
block are merged in a miss-merge table, one walk per block goes to the page walker, and the
walker's fill is merged into the bank by read-modify-write. The waiting requests are then looked
up again in the bank, so every response comes from a bank lookup.

The block is built in ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) as a top level with two
hardened partitions. What the ports and registers do is specified in doc/interface.rst. This
document describes how the design is built, and derives its floorplan, clocking, budgets and
power plan.

.. toctree::
   :maxdepth: 1

   interface
   design_review
   models
   top
   xbar
   mmt
   bank
   verification
   budgets
   integration

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells planned
     - Ceiling
     - SRAMs
   * - top
     - ``gurk_tlb``
     - 1
     - 10,000 of its own
     - 20,000
     - none of its own
   * - crossbar partition
     - ``tlb_xbar``
     - 1 (``u_xbar``)
     - 22,000
     - 44,000
     - one 128 x 64 (parking)
   * - bank
     - ``tlb_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - 20,000
     - 40,000
     - five 256 x 128 (tags and four ways)

That makes about 112,000 cells and 21 SRAMs. The miss-merge table has ``MMT_ENTRIES`` entries,
16 to 48 allowed, chosen after the first synthesis to bring the crossbar partition nearest 22,000
cells. The top instantiates both partitions without parameter overrides, so the value is the
default of ``tlb_xbar``.

The first synthesis (the flow's Yosys script at SS, on the RTL of commit 955fba2) gave the counts
below. The bank and the top came out close to or well under their estimates, and the crossbar
partition far over, because its per-port response buffers (8 ports x 8 entries x 48 bits), port
queues and the 32-slot miss queue are flops. With 32 table entries it mapped to 51,212 cells, and
with 16 to 46,377, so ``MMT_ENTRIES`` is 16, the setting nearest 22,000. The miss queue is not
made smaller, because it must hold every lookup in flight when all four banks miss.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis
     - Flops
   * - ``tlb_bank``
     - 20,000
     - 8,462
     - 1,705
   * - ``tlb_xbar``, 32 entries
     - 22,000
     - 51,212
     - 12,647
   * - ``tlb_xbar``, 16 entries
     - 22,000
     - 46,377
     - 11,628
   * - ``gurk_tlb``, own logic
     - 10,000
     - 12,746
     - 4,789

With four banks the design holds about 93,000 cells before the clock tree, hold buffers and repair,
against the plan's 112,000. Nothing is added to reach a size.

The specification's size is counted as placed, so the table below also gives each level's cells in
its final database (``build/LEVEL/final.odb``). A cell there is any standard cell of class
``CORE`` or a tie cell: logic, flops, clock gates, and the buffers of placement repair, the clock
tree and hold repair. Fill cells (class ``CORE SPACER``) are left out, and no decap cells are
placed. Taps and end caps (class ``CORE WELLTAP``) are given apart, since the top alone has
14,156 of them, and SRAMs and partitions are not cells. The synthesis column is the synthesized
netlist that each final database was built from. The figures are the ``FIGURE`` lines
``LEVEL_cells``, ``LEVEL_tap_cells``, ``block_cells`` and ``block_tap_cells`` of
``scripts/area_targets.tcl`` (``make area-targets-LEVEL``). The bank's final database was rebuilt
from commit 10a85ee, the crossbar partition's is its ECO stage of commit 2c84251 on the routed
layout of commits d2cbf92 and 8888dcc, and the top's was rebuilt from commit 114e3b0 on those
partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - As placed
     - Taps and end caps
   * - ``tlb_bank``, each of four
     - 8,809
     - 10,626
     - 2,632
   * - ``tlb_xbar``, 16 entries
     - 47,031
     - 62,100
     - 2,368
   * - ``gurk_tlb``, own cells
     - 12,761
     - 20,763
     - 14,156
   * - whole block (top, four banks, crossbar partition)
     - 95,028
     - 125,367
     - 27,052

``MMT_ENTRIES`` is 16, the default of ``tlb_xbar`` and the setting that the flow passes to its
synthesis. It is the lowest value allowed, taken because it brings the crossbar partition nearest
its 22,000 cells. As placed, the whole block holds 125,367 cells, 13,367 (about 12%) more than
the specification's 112,000, or 152,419 with taps and end caps. The excess is the crossbar
partition (62,100 cells against 22,000) and the top (20,763 against 10,000), less the banks
(10,626 each against 20,000). A larger table would only add to it, so 16 stays.

Data flow
---------

A request enters a request station of the top next to the north edge, where its bank is computed
as an XOR fold of the 14 bit pairs of the block index. It crosses into the crossbar partition,
waits in its port's four-entry queue if its bank is busy, and is granted by the allocator to its
bank. The bank reads the tag word and all four subentry words of its set from five SRAMs in one
cycle, compares four ways, picks the subpage and returns a response, a miss or (for the engine's
own work) a fill done. Responses travel back through the crossbar partition's per-port response
buffer to the top's response station. Misses go to the miss-merge table, which parks the
requester, sends one walk per block, and on the fill's done replays the parked requesters through
the bank.

The hit pipeline has one register per edge, from the edge that accepts the request (E0) to the
earliest edge that can accept the response (E10).

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - E0
     - top
     - request station (two-entry skid buffer)
   * - E1
     - crossbar
     - input register, written into the port queue or bypassing it
   * - E2
     - crossbar
     - lookup register toward the bank, after allocation
   * - E3
     - bank
     - input register; SRAM address select follows
   * - E4
     - bank
     - SRAM input latch; read data about 220 ps later
   * - E5
     - bank
     - after tag and context compare of four ways and subpage select in each
   * - E6
     - bank
     - result register, after way select and status
   * - E7
     - crossbar
     - result register
   * - E8
     - crossbar
     - response register toward the station
   * - E9
     - top
     - response station, driving the cluster port
   * - E10
     - cluster
     - earliest edge that can accept the response

The hit latency is 10 cycles, the limit, so no stage can be added without removing another. The
tightest stages are the allocation (E1 to E2) and the SRAM read with compare (E4 to E5). The SRAM
clock is hung 30 to 50 ps ahead of the bank's registers, which gives the read stage that much more.

The units are described in doc/top.rst (stations, walker interface, fill steering, invalidate
sequencer, register port, resets), doc/xbar.rst (port queues, allocator, response buffers and
credits), doc/mmt.rst (miss-merge table, parking, replay) and doc/bank.rst (lookup pipeline,
read-modify-write engine, replacement, reset sweep).

Throughput
----------

Each bank does one lookup per cycle, so four banks give at most 4 lookups per cycle. With eight
ports spread uniformly over four banks, the chance that a bank has no request among the ports'
queue heads limits a single-pass allocator to about 3.4 grants per cycle. The port queues let any
of four entries issue and the allocator makes a second pass over what is left, which brings the
estimate to about 3.8. The requirement is 3.2 hits per cycle, measured by the bench's workload run.

Floorplan
---------

Outlines
~~~~~~~~

The bank holds five SRAMs of 16.72 x 84.0 um, 7,022 um2 together. Its 20,000 cells, at an average
of about 0.12 um2 for this mix of flops and logic, take about 2,400 um2. Utilization counts cells,
taps and macros over the core, so 52% gives a core of (7,022 + 2,400) / 0.52, about 18,100 um2.
The SRAM row is 5 x 16.72 = 83.6 um plus channels for the SRAM pins, so the bank is about 112 um
wide and 167 um tall. The measured outline follows from the first synthesis (see runs/).

The crossbar partition holds one SRAM of 16.72 x 21.6 um and about 22,000 cells, which are
denser in flops (queues, buffers, the table). At 46% it is a square of about 100 um.

The top is a square. Across it, from west to east: a 10 um margin, a bank (112 um), a 10 um
channel, the crossbar partition (100 um), a 10 um channel, a bank and a 10 um margin, 364 um in
all. From south to north: a 10 um margin, a bank (167 um), the 10 um channel between the
northern and southern banks, a bank and a 10 um margin, again 364 um. The crossbar partition sits
at the centre. The column above it (the north region) holds the 16 stations under the cluster
pins, and the column below it (the south region) the walker interface, fill steering, the
sequencer, the register port, the reset synchronizers and the clock trunk's last buffers.

Placement of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
     - Edge facing the crossbar partition
   * - ``u_bank0``
     - northwest
     - R0
     - east
   * - ``u_bank1``
     - southwest
     - MX
     - east
   * - ``u_bank2``
     - northeast
     - MY
     - west
   * - ``u_bank3``
     - southeast
     - R180
     - west

Rotations by 90 degrees are not used, because the gate direction must not turn. In its own frame
(R0) a bank has its crossbar edge on the east. Its ports sit on the part of that edge that faces
the crossbar partition (about 45 um at the south end), on M4 and M2, in the crossbar partition's
pin order. A mirrored bank sees that order reversed, and the crossbar partition's pin script
places each bank's group to match, so the wires cross the channel straight. The five SRAMs stand in
one row along the north edge, away from the ports, flipped in pairs so that their pins (all on one
side of the macro, on M4) face shared logic channels. The logic band lies between the SRAM row
and the ports. The clock pin is on M5 at the outline centre's x, two rows below the SRAM row's
keep-out (59.4, 44.5 um in the bank's frame), because the centre itself lies over SRAM way 2,
where the pin could only be reached across the SRAM's supply stripes. The tree's root buffers
stand beside it.

The crossbar partition has the stations on its north side, banks 0 and 1 on its west side,
banks 2 and 3 on its east side, and the top's walker, fill, invalidate, event and test signals on
its south side. The parking SRAM sits in the south half with its pins toward the table logic.

About 310 signals cross each bank's channel: lookup (68), result (69), fill channel (172), slot
request, init done, reset and scan. On 45 um of edge they use about one track in seven of M2 and
M4.

Top pins
~~~~~~~~

Cluster ports are on the north edge above the north region, port 0 westmost, on M5 and M7. The
walker, register port, resets and scan are on the west edge and are routed over the banks on M6 to
the south region. ``clk`` enters at the southwest corner.

Layers
~~~~~~

Partitions use M1 to M5 for signals and power, with their power pins on M5. The top routes signals
on M1 to M7, the H-tree on M6 and M7, and power on M6 to M9.

Clocking
--------

``clk`` enters at the southwest corner, where the GPU's clock spine ends. The trunk runs east
along the south margin and north through the south region to the root at the die centre, buffered
where the top has room. From the root an H-tree on M6 and M7 reaches five taps: the clock pins of the
four banks and of the crossbar partition. The crossbar partition's pin is at its centre, and each
bank's pin on its centre line 23 um from the centre, clear of the SRAM row. The banks' orientations
mirror these offsets about the die's centre lines, so the H-tree stays symmetric. The crossbar branch has the same buffer stages and a
matched wire length, so the five arrivals track each other across corners. The top's own registers
hang off the tree at a point that gives them the mean arrival of the partitions' port registers.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS
   * - ``clk`` pin to any tap (trunk and H-tree)
     - 360 ps
   * - tap to any register inside a partition
     - 200 ps, the same target for bank and crossbar partition
   * - margin to the 595 ps limit on insertion delay
     - 35 ps
   * - spread across the five taps
     - 20 ps, at SS and FF

The port registers of neighbouring partitions must arrive within 40 ps of each other, well inside
the 100 ps allowed. SRAM clock pins are taken off the tree builder's macro tree and hung on the
register tree 30 to 50 ps (at SS) ahead of the registers that drive them. The early clock covers
most of the SRAM's 50 ps hold time and gives the read stage the same amount, and the address path
has about 500 ps of slack to pay for it. The tree stage sets each SRAM's spine and tap on placement
estimates; in the bank a stage after the ECO measures the leads on the routed wires and sizes the
spine and taps again (``flow/sram_taps.tcl``), since the routed SRAM clocks came out up to 16 ps
later than estimated. It also keeps every driving register clocked after its SRAM at FF.

``clk_reg`` (5 ns) serves only the register port in the south region and is asynchronous to
``clk``. Every crossing goes through a two-flop synchronizer or is held data qualified by one.

Budgets
-------

Each partition boundary is registered on both sides. A boundary path is a clock-to-output inside
the launching partition, its output buffer, a channel of at most 12 um, and the capturing
partition's input buffer and setup. A bank gets a quarter of the period (227 ps) for its own side
and the crossbar partition, the wire-bound hub, a third (303 ps), and the rest covers the other
partition, the channel, the skew between port registers and the 5% derate. The derivation and the numbers in the constraints are in
Partition port budgets. Partition inputs take a minimum delay of -20 ps and outputs -40 ps from the
mean arrival, which splits the 40 ps window between neighbouring port registers and about 20 ps of
derate on the two clock branches between the receiving and the launching side.

The top's ports count from the mean clock arrival at the top's port registers: 500 ps in and out
for the cluster ports, 320 ps for the walker, and 2 ns of the register port's 5 ns. The clusters'
and walker's clocks must arrive at that mean time, which doc/integration.rst hands on to the chip.

Power
-----

Partitions have M1 rails, M2 followpins, and M5 straps that also cross the SRAMs' M4 supply
stripes. The top joins the partitions' M5 pins with M6 straps and carries M7, M8 and M9 straps
above. The block is fed from bumps on a 50 um pitch for each rail, each bump modelled as source
points along the M9 straps under its pad. The 3% static IR limit is split into 1% inside each
partition and 2% at the top, because the drops add. SRAMs are counted at 4 mW per 256 x 128 and
2 mW per 128 x 64.

Test
----

Every flop is a scan flop with a synchronous reset, because the kit's scan flops have no
asynchronous reset. Only the reset synchronizers are left off the chains, and ``test_mode``
bypasses them. Clock gates are the kit's ICG cells behind a wrapper, with their test enable on
``scan_en``. Chains are cut per partition and per clock domain, at most about 600 flops each, with
their ports on the partition's crossbar edge: eight per bank, eight in the crossbar partition,
four in the top's core domain and one in its register-port domain, 45 in all.

Verification
------------

The message protocol and the bank pipeline were model-checked in Murphi before the miss-merge
table and the bank were written (doc/models.rst). The top-level testbench is self-checking against
a transaction-level reference model and was written from doc/interface.rst by someone who did not
write the RTL (doc/verification.rst). The partitions are tested where they stand, by the top's
bench.
