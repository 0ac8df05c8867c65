Crossbar partition routing
==========================

The clock tree of the cloned gates (see the clock-tree record) was taken
into ``flow/route.tcl`` to see its congestion and its timing on global
routes, knowing that the tree misses the specification. The global route
left no overflow, with half of M2 to M4 in use::

  M2              401293        223147           55.61%             0 /  0 /  0
  M3              643870        349073           54.21%             0 /  0 /  0
  M4              490448        251210           51.22%             0 /  0 /  0
  M5              514177         96458           18.76%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock-tree stage, placement parasitics
     - Global route
     - Global route after repair
   * - setup WNS / TNS, SS
     - -9.4 ps / -122 ps
     - -44.4 ps / -5,976 ps
     - -15.0 ps / -200 ps
   * - hold WNS / TNS, FF
     - -24.3 ps / -9,612 ps
     - -37.0 ps / -16,517 ps
     - -37.0 ps / -16,266 ps
   * - overflow
     - not run
     - 0
     - 0

Global routing took 5 minutes at four threads and the repair on its
parasitics 31 minutes. Setup came back to -15 ps, but hold at FF stayed
where it was::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 152 hold buffers.

The worst hold path ends at the fill channel's input register
(``u_fill.in_data_q[169]``), a port register whose setup side has no slack
to pad with, the case of the bank's first build. Detailed routing had
started when the run was stopped: with hold 37 ps short at FF the stage
does not converge, and 60,000 cells at half of M2 to M4 would not have
routed in the session.

Not run: detailed routing, finishing, GDS, views and sign-off of the
crossbar partition.
