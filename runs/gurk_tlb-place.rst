Top placement
=============

The top (``gurk_tlb``) was synthesized with both partitions as black boxes,
its flops swapped for scan flops, and placed against the placement-stage
views of both partitions: the LEF of each and a timing model of one corner
per session, written from the partition's placed database into
``build/LEVEL/place_views`` (``make bank-abstract xbar-abstract``,
``make top-place TOP_VIEWS=place``). Timing is at SS with the functional
constraints and an ideal clock. Figures that involve the partitions rest on
those views and are estimates.

.. image:: gurk_tlb-place.png

The crossbar partition (137.16 um square) sits at the centre and the banks
(122.47 x 135.00 um) in the quadrants behind channels of 9.72 um, on a die
of 423.36 um. The stations gather in the north region next to the crossbar
partition's station pins, and the walker interface, fill steering, register
port and reset synchronizers in the south region and beside their pins on
the west edge.

Views
-----

The placement-stage views and the routed views used to share their file
names, so whichever was written last was read. The placement-stage ones now
live in ``place_views``, and the top reads the routed views unless
``TOP_VIEWS=place`` is given. Two edits of the placement-stage Liberty keep
the top's clock honest before the partitions have a tree:

- The clock pin carried the whole unbuffered clock net of the partition
  (615 fF in the bank, 1,631 fF in the crossbar partition). The first tree
  built on those views put the taps at 1.75 ns and 4.0 ns. The pin now has
  the input capacitance of the three root buffers that the partition's tree
  hangs on it (6.8 fF at SS).
- The clock tree arcs are zero in the view that placement reads, as both
  levels are timed with an ideal clock there. A second view (``_tree``)
  holds the planned tree, 200 ps at SS (126 ps at FF), which the stages
  from the clock tree on read, so the top's registers are balanced against
  the partitions' registers and not against their pins.

Synchronizers merged by synthesis
---------------------------------

The RTL now gives every cluster port and the walker port a reset
synchronizer of its own. The first placement of that RTL still missed on
the same outputs::

  cluster_req_ready[2] (output)         382.0  576.2 -194.2 (VIOLATED)
  walker_fill_ready (output)            562.0  668.6 -106.6 (VIOLATED)
  u_fill.ready_q_reg/D (SDFHx1_ASAP7_75t_L)  853.7  923.6  -69.9 (VIOLATED)

and every one of those paths started at ``u_walker_gate_sync.stage2_reg``.
The netlist held 8 synchronizer flops instead of 26: the nine gate
synchronizers and the core synchronizer have the same inputs, and Yosys's
``opt_merge`` folded them into one, which then drove every gate across the
die. Synthesis of the top now sets ``keep`` on the synchronizers' flops
before the generic passes, and all 13 synchronizers come out apart. The
placement guides start the walker port's synchronizer beside the walker
pins, as the station groups start theirs in the north region.

With that, placement closes. Global routing's estimate still shows a few
misses; in the run before the current one the worst was -70 ps on
``u_sequencer.banks_done_q[3]_reg``, where an ``INVx1`` drives 50 fF of wire
from the south region toward the crossbar partition's fill credits, and in
the current one -17.5 ps. The repair on global routes in the routing stage
takes these up.

A second fault showed only as slew: synthesis maps every constant to one
tie cell, and the constant-1 inputs of the 13 synchronizers (their ``D`` and
``SETN``) hung on one ``TIEHIx1`` with 39 loads across the die, at 880 ps of
slew against 320 ps. Repair does not buffer tie nets, so the scan stage
now gives every constant input a tie cell of its own (40 cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier placement
     - First run, new RTL
     - Synchronizers kept apart
   * - WNS / TNS placed, SS (ps)
     - -169.6 / -2,561
     - -194.2 / -2,841
     - 0.0 / 0.0 (worst +0.2)
   * - WNS / TNS on global routes, SS (ps)
     - -258.5 / -6,008
     - -258.4 / -4,346
     - -17.5 / -115
   * - synchronizer flops in the netlist
     - 8
     - 8
     - 26
   * - cells (flops and clock gates), buffers
     - 14,942 (4,854), 2,934
     - 14,938 (4,852), 2,924
     - 14,907 (4,870), 2,896
   * - utilization (cells, taps and partitions over the core)
     - 49.0%
     - 49.6%
     - 49.4%
   * - global route overflow
     - 0
     - 0
     - 0

Synthesis of the top gives 12,761 cells of its own (plan 10,000), of which
4,805 are flops. Run times with 4 threads: synthesis 10 s, floorplan 15 s,
grid 562 s (most of it in the grid check), placement with its global route
301 s; peak memory 4.0 GB in the grid stage and 2.0 GB in placement.

Placement on the lighter grid
-----------------------------

The grid that the routing record describes changed the global router's
resources, which the routability-driven placer reads, so the top was placed
again from the new grid stage. Placement still closes, but its estimate on
global routes moved, again on the walker's fill input into the fill unit::

  walker_fill_valid (input port) -> u_fill.taken_q_reg   -114.2 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - Lighter grid
   * - WNS / TNS placed, SS (ps)
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - WNS / TNS on global routes, SS (ps)
     - -17.5 / -115
     - -114.2 / -239
   * - cells (flops and clock gates), buffers
     - 14,907 (4,870), 2,896
     - 14,920 (4,870), 2,909
   * - utilization
     - 49.4%
     - 49.4%
   * - grid stage
     - 562 s, 4.0 GB
     - 49 s, 0.6 GB
   * - placement with its global route
     - 301 s, 2.0 GB
     - 275 s, 1.9 GB

Not checked
-----------

Hold and the FF corner are not judged at this stage. The partitions are
seen only through their placement-stage views, so paths inside them are not
in these figures.
