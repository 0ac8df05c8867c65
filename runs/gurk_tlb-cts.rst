Top clock tree
==============

The top's clock (``flow/cts_top.tcl``, ``make top-cts``) was built on the
placed and stitched top, with the partitions seen through their
placement-stage views. Every figure that involves a partition rests on those
views and is an estimate.

Structure
---------

The trunk leaves the ``clk`` pin at the southwest corner, runs east along
the south margin and north through the south region to the root, which
stands just south of the crossbar partition's keep-out, midway between the
banks' taps (the crossbar partition covers the die centre). It has a buffer
at the pin and about every 120 um, 345 um in all, three ``BUFx16f`` and the
root.

From the root every branch has a buffer beside the root, two buffers on the
way and three wires of one length between them, so the five taps see the
same stages and the same wire. The script finds the shortest length for
which every node has a free place, on a grid of two rows and within 4 um,
and came to 87 um:

.. list-table::
   :header-rows: 1

   * - Branch
     - Middle node (um)
     - Last node (um)
     - Taps
   * - west
     - 134.9, 151.3
     - 106.3, 209.6
     - ``u_bank0``, ``u_bank1``
   * - east
     - 281.8, 157.7
     - 313.7, 212.8
     - ``u_bank2``, ``u_bank3``
   * - centre
     - 134.9, 130.6
     - 126.3, 208.9
     - ``u_xbar``

A bank pair shares its first two wires; its last node holds one buffer for
each bank. Those nets go to the router on M6 and M7 at double width and
spacing.

The top's own registers have a branch of their own beside the root. The
tree builder builds their tree from that branch's buffer, with the clock
defined there for the build alone, so it balances the registers behind the
65 clock gates against the free-running ones and leaves the trunk and the
H-tree as they are. The branch is then hung on the root or on a trunk net
before it, whichever brings the mean of the top's registers nearest the
partitions' port registers (tap plus the partition's tree), and its buffer
stands beside the buffer that drives that net. Here it hangs on the second
trunk net.

Tap arrivals
------------

From ``runs/gurk_tlb-taps.rst`` (``make top-taps``, estimated parasitics).
The first column is the run that routing and flat timing used; in it the
top's branch hung on the second trunk net with its buffer beside the root,
so that net carried 230 um of extra wire, which slowed every tap by about
35 ps. The branch's buffer now stands beside the trunk buffer that drives it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Buffer beside the root
     - Buffer beside the trunk
   * - taps at SS (ps)
     - 363.8 to 368.2
     - 327.3 to 331.7
   * - taps at FF (ps)
     - 262.0 to 266.5
     - 231.9 to 236.4
   * - spread across the five taps, SS / FF (ps)
     - 4.4 / 4.5
     - 4.4 / 4.5
   * - top's clk registers at SS, earliest to latest, mean (ps)
     - 497.1 to 576.1, 537.2
     - 487.8 to 567.7, 529.4
   * - top's clk registers at FF, earliest to latest, mean (ps)
     - 335.3 to 377.3, 353.7
     - 325.3 to 379.6, 345.1
   * - partitions' port registers at SS, planned (ps)
     - 530.4
     - 530.4
   * - hold buffers, share of the top's cell area
     - 5,069 cells, 11.10%
     - 4,358 cells, 9.70%

The spread is well inside the 20 ps limit at both corners, and the taps are
now inside the 360 ps budget. Insertion to the partitions' registers is the
tap plus their own tree, 530 ps with the planned 200 ps, against 595 ps.

Faults on the way
-----------------

- The placement-stage views gave each partition's clock pin the whole
  unbuffered clock net (615 fF for a bank, 1,631 fF for the crossbar
  partition). The first tree put the taps at 1.75 ns and 4.0 ns. The views
  now give the pin the input capacitance of the partition's root buffers.
- The timer reads a model's clock tree arcs as a note and does not move the
  model's own arcs by them, so with a planned latency in those arcs alone
  the top's registers were balanced 200 ps late against what the timer
  believed of the partitions: 5,128 hold misses, up to -154 ps, at the
  response stations. The ``_tree`` views now move the arcs themselves by the
  planned tree, and the same tree stood at -39 ps (SS) and -43 ps (FF)
  before repair, 4,807 ps and 15,187 ps of TNS.
- Built from a list of nets, the tree builder left the gated registers 85 to
  125 ps behind the free-running ones. Holding groups back by delay buffers
  overshot (161 buffers, group means then 608 to 704 ps). Building from a
  clock at the branch's buffer lets the builder balance them: 79 ps from
  earliest to latest register at SS.
- The register port's scan chain (60) runs in ``clk_reg``, but the
  constraints gave its ports ``clk`` budgets, which showed as a -210 ps
  setup miss from ``scan_in[60]``. Its ports now have half the ``clk_reg``
  period on each side.

Repair
------

From ``build/gurk_tlb/cts_report.txt`` (buffer beside the trunk)::

  Before repair
    SS  setup WNS    -42.6 TNS     -694.1   hold WNS    -64.5 TNS    -6741.4
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -57.9 TNS   -11845.7
  After the second setup repair
    SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
          worst setup slack      9.4, worst hold slack     10.7
    FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
          worst setup slack    141.1, worst hold slack      9.8
  Hold buffers: 4358 cells, 317.7 um2 of 3275.8 um2 standard-cell area (9.70%)
  SLVT: 134 of 20151 cells (0.66%)

The hold buffers take 9.7% of the top's own cell area, just under the 10%
that the specification allows, and 7.7% over the whole block. Most sit on
shift paths between scan flops of different clock groups, since the chains
are cut by place and not by group. The stage took 263 s with 4 threads and
1.5 GB.

Rebuilt on the lighter grid
---------------------------

The new grid (see the routing record) moved the placement, and the tree was
built again on it. The first build looked sound at the clock-tree stage,
but on global routes one of its nets carried 280 ps of wire at FF::

  clkbuf_1_0_0_clock_top_regs/Y (BUFx12)      22.6  229.8
  clkbuf_leaf_4_clock_top_regs/Y (BUFx8)     302.8  532.6
  u_registers.hit_count_q[5]_reg/CLK           2.4  535.0
  -115.4   slack (VIOLATED)

The builder had hung one register (``u_registers.hits_q[2]_reg``) on the
branch net that runs from the west channel (134.5, 153.9 um) to seven leaf
buffers of the walker and register-port registers at the west edge. The
global router routes a clock net on the clock layers (M6 and M7) only while
no register or clock gate hangs on it, so this net went to the signal layers
and around bank ``u_bank1``: 150 um of M2 and 110 um of M3 where the tree
builder had assumed a straight wire. The hold repair of the routing stage
then padded those registers' paths against a clock that moved again after
legalization, and the stage ended at -246.6 ps of setup (-31.9 ns TNS). We
stopped that route in its first pass.

The tree script now gives every sink on a net that also drives tree
buffers a buffer of its own beside it (10 sinks on this build), so every
branch stays on M6 and M7. A first version put one buffer at the centre of
each net's sinks; it drove clock gates far apart at 158 ps of slew, and the
top's registers spread further.

.. list-table::
   :header-rows: 1

   * - Figure (clock-tree stage, placement parasitics)
     - First grid
     - Lighter grid
     - One buffer a branch
     - One buffer a sink
   * - top's clk registers at SS, earliest to latest, mean (ps)
     - 487.8 to 567.7, 529.4
     - 442.5 to 609.0, 529.4
     - 467.3 to 616.9, 536.9
     - 467.3 to 572.7, 533.1
   * - top's clk registers at FF (ps)
     - 325.3 to 379.6
     - 303.7 to 434.1
     - 302.9 to 389.8
     - 308.3 to 368.2
   * - hold before repair, SS / FF (ps)
     - -64.5 / -57.9
     - -137.0 / -132.1
     - -115.4 / -73.2
     - -91.0 / -63.7
   * - setup after repair, SS (ps)
     - +9.4
     - -7.9
     - -13.4
     - -9.5
   * - hold buffers, share of the top's cell area
     - 4,358, 9.70%
     - 5,772, 12.43%
     - 5,965, 12.78%
     - 5,729, 12.34%
   * - tap spread, SS / FF (ps)
     - 4.4 / 4.5
     - 4.5 / 4.5
     - 4.5 / 4.5
     - 4.5 / 4.5

The taps (326.8 to 331.3 ps at SS) did not move. The hold buffers are now
over the 10% that the specification allows: the top's registers spread over
105 ps at SS against 80 ps before, and the worst hold paths run between
registers behind different clock gates (walker station slots into the fill
queues, mostly on their shift paths). That remains open.

Not checked
-----------

The partitions' real trees, so the balance of the top's registers against
them, and every boundary path's hold. Those wait for the routed views.

On the partitions' routed views
-------------------------------

With the crossbar partition routed, the top was rebuilt from its floorplan
on the routed views of both partitions (``make top-cts``, four threads, the
constraints of commit 1c3cbd4). The tree stage took 5.4 minutes::

  SS: taps u_bank0 328.4, u_bank1 326.7, u_bank2 326.5, u_bank3 328.2, u_xbar 328.7; spread 2.2 ps;
      top registers 409.4 to 555.5 ps, mean 521.6 ps, over 4765
  FF: taps u_bank0 232.4, u_bank1 230.7, u_bank2 230.6, u_bank3 232.3, u_xbar 233.5; spread 2.9 ps
  After the second setup repair
    SS  setup WNS    -49.5 TNS     -553.1   hold WNS      0.0 TNS        0.0
    FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
  Hold buffers: 4435 cells, 323.3 um2 of 3304.0 um2 standard-cell area (9.79%)
  SLVT: 372 of 20367 cells (1.83%)

The taps stay within 2.9 ps of each other at both corners, and hold buffers
fall back under 10% of the top's cell area. The top's registers hang 22 ps
after the partitions' mean port-register arrival (521.6 against 499.6 ps at
SS), because the hang point has no finer step. Setup at SS still misses by
49.5 ps after repair on placement parasitics, so the top was not taken into
its three-hour detailed route in this session.

A scratch timing session on the stage's database (placement parasitics,
propagated clocks) shows where the misses sit. The worst setup path runs
from ``cluster_req_valid[0]`` through ten gates into
``g_port[0].u_req_station.credits_q[2]`` (-43.1 ps), and the next ones are
the same path of ports 1, 2 and 4. The port budget counts the input's 500 ps
from the mean register arrival (516.8 ps, a fill-queue register behind its
clock gate), but the station's credit registers are clocked at 410.9 ps, on
a leaf of the top's own tree that drives 24 registers. So the top's own
registers spread over 146 ps at SS, and the early end loses its setup on
every cluster input. The next tree of the top must hang the station
registers nearer the mean, or the stations must register the valid before
the credit count.

Balanced register groups
------------------------

The tree script now balances the top's registers group by group after the
builder has run. A group is the registers behind one clock gate, or those
on one leaf net. Every group more than 10 ps earlier than the latest one
gets a delay buffer ahead of it (``BUFx2`` ahead of a gate, ``BUFx4`` ahead
of a leaf's registers), and the script measures again, for up to eight
rounds. The hang point is then chosen as before. From
``build/gurk_tlb/cts_report.txt`` (``make top-cts``, four threads, 341 s,
1.5 GB)::

  Top register groups at SS before balancing: 85, means 436.5 to 589.5 ps
  Balanced with 159 delay buffers in 6 rounds: group means 580.0 to 603.8 ps
  Top registers at SS: hung on clock_trunk_1 with 0 delay buffers, mean 554.5 ps,
    against 499.6 ps for the partitions' port registers
  SS: ... spread 2.2 ps; top registers 542.1 to 577.0 ps, mean 554.7 ps, over 4765
  FF: ... spread 2.9 ps; top registers 339.5 to 381.6 ps, mean 356.4 ps, over 4765
  Before repair
    SS  setup WNS    -47.4 TNS     -983.9   hold WNS    -67.8 TNS   -11405.6
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -50.9 TNS   -13799.1
  After the second setup repair
    SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
          worst setup slack      1.9, worst hold slack     10.1
    FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
          worst setup slack    134.4, worst hold slack      9.2
  Hold buffers: 4722 cells, 344.2 um2 of 3333.6 um2 standard-cell area (10.33%)
  SLVT: 191 of 20794 cells (0.92%)

.. list-table::
   :header-rows: 1

   * - Figure (clock-tree stage, placement parasitics)
     - Builder only
     - Balanced groups
   * - top's clk registers at SS, earliest to latest (ps)
     - 409.4 to 555.5
     - 542.1 to 577.0
   * - mean against the port registers' 499.6 ps at SS (ps)
     - +22.0
     - +54.9
   * - setup after repair, SS (ps)
     - -49.5
     - +1.9
   * - hold buffers, share of the top's cell area
     - 9.79%
     - 10.33%

The spread of the top's registers fell from 146 ps to 35 ps at SS, and
setup now closes on placement parasitics, so the top went on to its
detailed route. Two figures got worse. The gated groups are the latest,
so the others were delayed to them, and no trunk net brings the mean back:
hanging on the first trunk net puts the branch's buffer at the pin, 340 um
from the tree's first buffer, and that wire costs more than the trunk
buffer saves. The top's registers therefore sit 55 ps after the
partitions' port registers, and 577 ps from the pin at the latest, 18 ps
under the 595 ps insertion limit before routing. Hold buffers rose to
10.33% of the top's own cells, over the 10% of the specification. A tree
that starts the gated groups earlier (fewer levels below each gate, or the
gates hung higher) would bring both back; it is not built yet.

Balance to the median, on the placement-stage views
----------------------------------------------------

The tree of the routed top hung its registers 55 ps after the partitions'
port registers, since every register group was delayed to the latest
group, and hold buffers took 10.33% of its cells. On a new machine the
top was rebuilt to its tree stage on the partitions' placement-stage views
(``make top-cts TOP_VIEWS=place``, the partitions' planned trees), and the
balance was tried with other targets in scratch copies of
``flow/cts_top.tcl``. Each group (the registers behind a gate, or on one
leaf net) is now delayed while a buffer brings its mean nearer the target
at its worse corner of SS and FF, and the hold repair of the tree stage
keeps a 5 ps margin instead of 10 ps. Figures from the stage's report,
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Balance target, hold margin
     - Delay buffers
     - Top's registers at SS (ps)
     - After the port registers (ps)
     - Hold buffers, share of the top's cells
     - Setup slack after repair, SS (ps)
   * - latest group, 10 ps (as routed before)
     - 132
     - 550.4 to 598.6, mean 564.2
     - 33.7
     - 10.62%
     - +10.1
   * - 90th percentile, 10 ps
     - 96
     - 539.8 to 587.9, mean 557.7
     - 27.2
     - 10.06%
     - +9.8
   * - 75th percentile, 10 ps
     - 64
     - 531.9 to 580.0, mean 547.7
     - 17.2
     - 10.20%
     - +7.6
   * - 90th percentile, 5 ps
     - 96
     - 539.8 to 587.9, mean 557.7
     - 27.2
     - 6.50%
     - +10.0
   * - median, 5 ps (``flow/cts_top.tcl`` now)
     - 27
     - 516.6 to 572.8, mean 539.3
     - 8.8
     - 6.12%
     - +4.6

The groups' means spread from 482.0 to 597.1 ps before the balance, and
the branch hangs on the first trunk net after the pin's buffer in every
run, so a later target moves the whole branch later. The median leaves the
later groups where they are, and the spread grows from 48 to 56 ps. The
hold margin decides most of the hold buffers, since a 5 ps smaller margin
took away 1,700 of them. Freeing the kit's HB delay
cells for that repair gave fewer cells (3,293) but the same area (10.14%).
Hold after routing and the ECO stage, which repair with margins of 5 and
8 ps, has not been measured with this tree.

The same tree on the routed views of the bank and of the rebuilt crossbar
partition (``make top-final``, commit 618fbea, started after the views)::

  Top register groups at SS before balancing: 84, means 518.3 to 598.5 ps; targets 565.4 ps at SS and 364.5 ps at FF
  Top registers at SS: hung on clock_trunk_1 with 0 delay buffers, mean 542.9 ps, against 508.0 ps for the partitions' port registers
  SS: taps 326.9 to 329.0 ps; spread 2.1 ps; top registers 521.8 to 576.9 ps, mean 542.9 ps, over 4765
  FF: taps 231.0 to 233.7 ps; spread 2.8 ps; top registers 339.2 to 379.4 ps, mean 352.8 ps
  After the second setup repair: setup +6.7 ps at SS, hold +4.6 ps at FF
  Hold buffers: 2687 cells, 195.9 um2 of 3172.1 um2 standard-cell area (6.18%)

The routed views put the partitions' port registers 22 ps earlier than the
planned trees did, and the branch already hangs on the earliest trunk net
that serves, so the top's registers stand 35 ps after them. Only a
shallower tree of the top's own registers can bring them back. Its routing
stage had started when this record was written.

Rebuild on the cloned-gate views (stopped)
==========================================

The top was rebuilt from placement on the crossbar partition's views of
commit 7864c04 (commit 8888dcc's flow). Its first attempt stopped in
placement on a script that was edited while the stage ran. The second
reached the clock tree, whose figures ended the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - This tree
     - Tree of 618fbea
   * - taps, SS (ps)
     - 326.5 to 328.6 (spread 2.1)
     - 326.9 to 329.0 (spread 2.1)
   * - top's registers, SS: earliest, mean, latest (ps)
     - 664.9, 777.8, 811.1
     - 521.8, 542.9, 576.9
   * - the partitions' port registers, SS (ps)
     - 503.7
     - 508.0
   * - hold buffers, share of the top's cell area
     - 17.53%
     - 6.18%

The clock path to a top register (``u_fill.credits_q[0][0]_reg``) now
passes 14 delay buffers that the tree builder inserted ahead of the
register tree (54 in all) to meet its gated branches. The latest of those
is ``u_fill.input_clk``: 168 registers behind the fill input gate, at
259.6 um of average sink wire and four levels deep. On the earlier
placement that gate had been copied during placement's repair
(``clonenet_1_u_fill.input_clk``, 130 registers), and the builder's
balance needed four delay buffers. The route was stopped: with the top's
registers 274 ps after the port registers its timing says nothing, and
the crossbar partition's next rebuild needed the cores. The top's own
tree must not depend on where placement leaves the fill input gate's
registers: that gate needs copies by place, as in the partitions, or its
registers a region of their own.

A scratch tree on the same placement copied only the gates whose
registers span more than 150 um (the fill input gate alone, 233 um, five
copies of about 34 registers): the top's registers came to a mean of
620.0 ps at SS (580.4 to 676.6), still 116 ps after the port registers,
with 28 delay buffers from the builder's balance. The builder's own report
shows why: the top's gates sit on a tree whose sinks lie 302.5 um of wire
from its root on average, and its registers 201.8 um, since both are
spread over the die's channels from one branch. Trees by region, each
hung on the H-tree node nearest to it, are the next structure to try.

Two more scratch trees on the same placement, both hung on the root's net
with no balance or hang point after them, compare one branch for all the
top's clock sinks (the flow's structure) with four branches, one for each
of four groups of the 425 sinks by place, each branch buffer at its
group's centre and its own tree built by the tree builder:

.. list-table::
   :header-rows: 1

   * - Branches
     - Top registers at SS: earliest / mean / latest (ps)
     - Delay buffers of the builder's balance
   * - one
     - 625.1 / 793.1 / 841.4
     - 54
   * - four, by place
     - 443.4 / 561.1 / 703.4
     - 47 (38 in one group)
   * - root's output
     - 190.7 and 202.1
     -

Four regional branches bring the registers 232 ps earlier on average;
one group still waits 38 delay buffers for its latest gated branch, which
points at the fill input gate's spread registers again.

Regions and spread-gate copies in the flow
==========================================

``flow/cts_top.tcl`` of commit 4dd88bb splits the top's clock sinks into
four regions by place, each with a buffer below the branch and a tree of
its own, and copies every gate whose registers span more than 150 um. Its
whole stage, run as a scratch copy on the same placement as the stopped
rebuild (partition views of 7864c04), wrote nothing into the build:

.. list-table::
   :header-rows: 1

   * - Figure
     - One branch (stopped rebuild)
     - Regions and copies
   * - spread gates copied
     - none
     - the fill input gate, over 233 um: 5 copies
   * - regions (clock sinks)
     - one (425)
     - 162, 15, 66 and 187
   * - top's registers at SS after the balance: earliest, mean, latest (ps)
     - 664.9, 777.8, 811.1
     - 478.2, 496.8, 518.4
   * - hung on, against the port registers' 503.7 ps
     - ``clock_trunk_1``
     - ``clock_root``, no delay buffer
   * - taps at SS, spread (ps)
     - 326.5 to 328.6, 2.1
     - 326.9 to 329.0, 2.1
   * - after repair: setup at SS, hold at SS and FF (ps)
     - not run to the end
     - +3.2, +9.9, +4.8
   * - hold buffers, share of the top's cell area
     - 17.53%
     - 7.32%

Not yet routed.

West branch from the trunk's first net (commit 114e3b0)
-------------------------------------------------------

On the top of commit 2c84251 the routed clock of the top's own registers
spread over 103 ps at SS and at FF. The regions at the west edge (the
register file, part of the fill logic and of the sequencer) hung about
250 um of M6 and M7 wire from the branch buffer beside the root. Routed,
that wire gave 408 ps of slew at the regions' buffers, and their registers
came 50 ps (SS) and 57 ps (FF) later than this stage's estimate. At both
corners they were about 85 ps after the stations' registers, because the
wire's delay hardly changes between corners. Repeaters on the wire had
made the regions later still in a scratch run.

A region whose buffer is nearer the `clk` pin than the root now hangs
from the first trunk net, at the pin, through its own branch buffer and a
line of BUFx6f delay buffers. The line is sized at this stage against the
other top registers at the worse of SS and FF. On the rebuilt top it took
16 buffers::

  West branch on clock_trunk_0, buffer at (4.3 101.0): clock_top_region_0_buffer
  West branch: 16 delay buffers, its registers at 505.1 ps (SS) and 297.5 ps (FF) against 500.9 and 316.1 ps for the other top registers

The placement of this rebuild split the top's sinks differently, so
region 0 alone is west (342 registers). Region 2 holds a single sink.

.. list-table:: Routed clock latency of the top's registers (final database, extracted)
   :header-rows: 1

   * - Registers
     - Top of 2c84251, SS / FF (ps)
     - Rebuilt top, SS / FF (ps)
   * - west regions, mean
     - 541.7 and 539.2 / 389.4 and 389.1
     - 488.0 / 287.5
   * - stations' region, mean
     - 455.7 / 297.8
     - 457.0 / 298.2
   * - all of the top's core registers
     - 448.0 to 551.3 / 291.5 to 394.3
     - 449.2 to 499.0 / 280.9 to 312.8

The remaining gap goes opposite ways at the two corners (the west line is
31 ps late at SS and 11 ps early at FF). A line of cells scales more
between the corners than the mix of wire and cells on the other branches.
