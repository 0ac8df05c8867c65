Top routing, first attempt
==========================

``flow/route_gurk_tlb.tcl`` (``make top-route TOP_VIEWS=place``, 4 threads)
routes signals on M2 to M7 with M1 for pin access, every clock net on M6
and M7, and the trunk and H-tree at double width and spacing. It ran on the
clock-tree database of ``runs/gurk_tlb-cts.rst`` from before the top
branch's buffer moved, with the partitions through their placement-stage
views, and was stopped in the detailed route.

Global route
------------

The first pass needed 13 extra rounds and ended without overflow; usage is
low on every layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2427009        100720            4.15%             0 /  0 /  0
  M3             2788767        288882           10.36%             0 /  0 /  0
  M6             2055844         49305            2.40%             0 /  0 /  0
  M7             2519125         20581            0.82%             0 /  0 /  0
  Total         14395755        573971            3.99%             0 /  0 /  0

The first run of the stage stopped here because the router writes no
congestion report when nothing is congested; the script now reads it only
when it exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS / TNS on global routes (ps)
     - -264.6 / -3,906
     - 0.0 / 0
   * - hold WNS / TNS on global routes (ps)
     - -24.1 / -105
     - -38.8 / -5,335
   * - after repair: setup WNS / TNS (ps)
     - -26.1 / -220
     - 0.0 / 0
   * - after repair: hold WNS (ps)
     - 0.0 (worst +9.8)
     - 0.0 (worst +4.9)

The worst path on global routes ran from ``u_sequencer.state_q[2]_reg``
through an ``INVx1`` that drove 53 fF of wire (388 ps) toward the crossbar
partition's fill credits and back; the repair resized and buffered it, and
added 790 hold buffers and 273 buffers for 169 slew misses.

Detailed route
--------------

The detailed route took 62 minutes and 21 GB for its first pass, which ended
with 7,884 violations::

  [INFO DRT-0199]   Number of violations = 7884.
  [INFO DRT-0267] cpu time = 03:58:15, elapsed time = 01:02:01, memory = 20984.38 (MB), peak = 22059.55 (MB)

The second pass was stopped, as the remaining passes could not end before
the sign-off run had to start, so there is no routed database, no GDS and
no whole sign-off run of the top. The router's region query held 9.4
million V1 shapes and 0.4 to 0.9 million on each via layer from V2 to V7,
most of them the grid's: the M1 to M2 vias along every rail, and a stack from
M2 to M7 wherever a followpin crosses an M7 strap of its net, every 5.4 um
along every row of the top. The markers were not written, since the report
comes every fourth pass. The next attempt should tie the rails to M7 at a
coarser pitch, write the markers after the first pass, and cap the passes.

Not run
-------

The detailed route's later passes, finishing, extraction, the GDS and the
whole sign-off run.
