Top placement
=============

The top (``gurk_tlb``) was synthesized with both partitions as black boxes,
its flops swapped for scan flops, and placed with the partitions as abstracts
of their placed databases: the LEF of each, and a timing model written at SS
in a session of its own. Timing is at SS with the functional constraints and
an ideal clock, as at the partitions.

.. image:: gurk_tlb-place.png

The crossbar partition sits at the centre and the banks in the quadrants
(``u_bank0`` R0, ``u_bank1`` MX, ``u_bank2`` MY, ``u_bank3`` R180) behind
channels of 9.72 um. The blue frames are the north and south regions. The
stations gather in the north region next to the crossbar partition's station
pins; the walker interface, fill steering, register port and synchronizers
lie partly in the south region and partly in the west margin beside their
pins.

Regions
-------

The first run had the regions as inclusive regions of the database, and
global placement diverged::

  [INFO GPL-0015] Region area:                 21626.806 um^2
  [INFO GPL-0017] Fixed instances area:        86114.146 um^2
  [INFO GPL-0019] Utilization:                    -1.551 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The placer counts every fixed macro into each region's area, so a region
beside the partitions has no room at all. Exclusive regions fail the same
way. The regions are therefore placement guides: each cell starts at the
centre of its region and global placement spreads it from there. The 2,632
station flops end in the north region and no other flop does; of the rest,
1,834 end in the south region and 388 next to the west pins, which is where
the walker and register port's own registers want to be.

Two smaller faults came up on the way. The top's M2 rails run the same way
as M6, so the first grid, with M6 straps everywhere, could not reach them
(``PDN-0179``); M6 now runs only over the partitions, and the rails reach M7
through via stacks. And the first models of the partitions carried the delay
of their unbuffered clock gates as clock tree arcs, 3 to 5 ns, which put
every boundary path 2.4 ns behind; before the clock tree those arcs are now
written as zero, as the partitions themselves are timed with an ideal clock.

Current run
-----------

From ``build/gurk_tlb/place_report.txt``::

  wns max -169.62
  tns max -2560.52
  utilization 49.0%
  cells 14942 (flops and clock gates 4854, buffers 2934), taps and end caps 14100
  threshold mix: LVT 14356, RVT 496, SLVT 90 (0.6% of cells)

and after the global route, which left no overflow::

  wns max -258.46
  tns max -6008.22

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells of its own after synthesis (plan 10,000)
     - 12,746, of which 4,789 flops
   * - die
     - 421.200 um square (plan 364 um)
   * - utilization (cells, taps and partitions over the core)
     - 49.0%
   * - WNS / TNS placed, SS
     - -169.6 ps / -2,561 ps, 18 endpoints
   * - WNS / TNS on global routes, SS
     - -258.5 ps / -6,008 ps
   * - run time, synthesis to placement with the global route
     - 13 s, 16 s, 610 s (most of it in the grid check), 371 s; peak 4.0 GB

Paths for the RTL
-----------------

Sixteen of the 18 failing endpoints are the handshake outputs that are gated
by the core reset, ``cluster_req_ready`` and ``cluster_rsp_valid`` (-170 ps),
with ``walker_fill_ready`` (-42 ps). All start at the one core reset
synchronizer (``u_resets.u_core_sync.stage2``), which stands in the south
region, and cross the die through a buffer tree of 400 ps to the gates at the
north and west edges, against 382 ps left after the 500 ps outside. A
synchronizer of their own beside each group of outputs would remove it. The
other failing path runs from ``walker_fill_data[140]`` through the XOR fold
of the bank index, four gates, before its first register (``u_fill.ready_q``,
-20 ps); the fill would be registered first.

Not checked
-----------

Hold, the FF corner and its views, the clock trunk and H-tree, detailed
routing and sign-off were not run. The partitions are seen only through
their placed views, so paths inside them are not in these figures, and the
flat timing across both levels was not run. One slew of 351 ps against 320 ps
remains on a buffer of the fill input (``place3474``).
