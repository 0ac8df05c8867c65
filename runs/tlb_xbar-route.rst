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

Routed to GDS
-------------

The rebuilt partition (see the clock-tree record, section Rebuild with
register-driven enables) was routed from its tree with eight threads and
finished, swapped and streamed with four. Global routing again left no
overflow at the same usage::

  M2              401244        226460           56.44%             0 /  0 /  0
  M3              643870        349048           54.21%             0 /  0 /  0
  M4              490448        256747           52.35%             0 /  0 /  0
  M5              514177         94162           18.31%             0 /  0 /  0

The detailed router needed nine passes, 97 minutes and 25 GB. Most of the
first pass's markers were end-of-line keep-outs and shorts on M2::

  Number of violations = 31850.
  Number of violations = 8349.
  Number of violations = 7196.
  Number of violations = 504.
  Number of violations = 44.
  Number of violations = 7.
  Number of violations = 4.
  Number of violations = 4.
  Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route after repair
     - Routed, extracted
     - After threshold swaps
   * - setup WNS / TNS, SS
     - -13.0 ps / -85 ps
     - -25.3 ps / -2,233 ps
     - -9.6 ps / -71 ps
   * - hold WNS / TNS, FF
     - -27.1 ps / -15,166 ps
     - -23.1 ps / -11,118 ps
     - -21.0 ps / -9,952 ps
   * - router markers, antennas
     - 
     - 0, 0
     - 0, 0
   * - SLVT share of cells
     - 1.93% (tree stage)
     - 
     - 5.46% (3,285 of 60,167)

Utilization is 53.2% of the core (cells and taps 9,487.4 um2, the SRAM
361.2 um2, core 18,517.8 um2). The swap step moved 1,322 cells to SLVT for
setup and 167 buffers one threshold slower for hold.

Three faults remain on the routed database. Hold at FF misses by up to
21 ps on about 1,300 endpoints, all inputs of the partition into port
registers (``station_credit_q``, the port queues' entries): the inputs may
change 20 ps before the mean register arrival, and these registers clock
up to 50 ps after it at FF, because the tree's skew is 100 ps at FF. Setup
at SS misses by 9.6 ps on the allocator's paths into the lookup registers.
And the final report lists 44 pins over the 320 ps slew limit at SS, by up to 46 ps, on nets that
the repair on global routes left long. All three call for a scripted ECO on
the routed database and a better tree, before the sign-off run can pass.

Layout: runs/tlb_xbar-route.png.

Routed on the tree balanced at both corners
-------------------------------------------

The partition was routed again on the tree of the clock-tree record's
last section (``make xbar-final xbar-views``, commit 618fbea, eight
threads). Global route left no overflow, and the detailed router reached
0 markers in nine passes (83 minutes for the whole stage, 25.7 GB). The
finishing, threshold-swap, GDS and view stages took 7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route after repair
     - Routed, extracted
     - After threshold swaps
     - Same stage, old tree
   * - setup WNS / TNS, SS
     - -57.1 ps / -221 ps
     - -46.6 ps / -2,480 ps
     - -46.6 ps / -146 ps
     - -9.6 ps / -71 ps
   * - hold WNS / TNS, FF
     - -33.0 ps / -23,124 ps
     - -38.1 ps / -23,429 ps
     - -36.3 ps / -22,451 ps
     - -21.0 ps / -9,952 ps
   * - SLVT share of cells
     - 1.52% (tree stage)
     - 3.78%
     - 5.32% (3,403 of 63,919)
     - 5.46%

Utilization is 54.8% (cells and taps 9,783.4 um2). The parking SRAM leads
its drivers by 39.6 ps at SS and 27.0 ps at FF. The final report lists 22
pins over the 320 ps slew limit at SS, by up to 62.8 ps, on the fill
channel's output registers and their placement buffers.

The balanced tree made timing worse. The worst setup path is the
clock-gating check of a miss-queue gate that drives a trunk
(``u_mmt.u_queue.g_column[2].g_row[6].u_gate.u_icg``), whose clock pin now
comes at 121.9 ps while its enable is launched at 300.9 ps: the step put
the delay buffers ahead of the gate's leaf buffers, not ahead of the gate,
so the gate's own clock stayed early. A scratch run that kept each such
gate whole as one group (delay ahead of the gate) spread the registers
over 53 ps at SS instead of 33 ps, since the leaves below a gate differ.
The next tree should delay such a gate by what all its leaves need, then
its leaves by the rest. Hold at FF is the input budget problem of the
clock-tree record, now 36 ps on the same kind of endpoint.

Layout: runs/tlb_xbar-route.png (this run).

Rebuilt with cloned gates and tie cells
=======================================

The partition from placement on commit 7864c04: every clock gate cloned
(the clock-tree record, Every gate cloned) and each constant output given
a tie cell of its own (five new ties). Placement 5 minutes, scan 1, clock
tree 44, routing 63 minutes at eight threads (25.3 GB) with 0 markers
after the detailed router's passes, finishing, swaps and views 6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route after repair
     - Routed, extracted
     - After threshold swaps
     - Same stage, 618fbea
   * - setup WNS / TNS, SS
     - -21.8 ps / -376 ps
     - -23.7 ps / -1,924 ps
     - -23.7 ps / -496 ps
     - -46.6 ps / -146 ps
   * - hold WNS / TNS, FF
     - -44.2 ps / -35,032 ps
     - -44.7 ps / -31,874 ps
     - -42.8 ps / -31,061 ps
     - -36.3 ps / -22,451 ps
   * - SLVT share of cells
     - 1.30% (tree stage)
     -
     - 4.52% (2,773 of 61,384)
     - 5.32%

Setup improved with the shallower tree; input hold at FF did not (see the
sign-off record). The final report lists the gate copies' test enables
far over the slew limit (823.6 ps at FF), which the tree stage now
repairs. Utilization is 53.80%.

Layout: runs/tlb_xbar-route.png (this run).
