Crossbar partition placement
============================

The crossbar partition (``tlb_xbar``, ``MMT_ENTRIES`` 16) was synthesized,
its flops swapped for scan flops, and placed on its floorplan with timing
repair at SS with the functional constraints and an ideal clock. A global
route after placement gives congestion and a second timing figure.

.. image:: tlb_xbar-place.png

The station pins run along the north edge with port 0 westmost, banks 0 and
1 face the upper and lower halves of the west edge, banks 2 and 3 those of
the east edge, and the walks, fills, invalidates, events, reset and scan sit
on the south edge. The parking SRAM (grey) stands in the south half, east of
the centre, with its pins toward the table logic. Flops (blue) fill most of
the square.

Size
----

The partition holds far more flops than the plan assumed, so it is much
larger than the planned 100 um square and far over the estimate of 22,000
cells. Synthesis with the three table sizes gave these counts; the RTL
changed between the runs, so each row gives the snapshots it was run on:

.. list-table::
   :header-rows: 1

   * - ``MMT_ENTRIES``
     - Cells
     - Flops
   * - 16
     - 43,939 and 46,312
     - 11,048 and 11,702
   * - 32
     - 49,222 and 54,786
     - 12,080
   * - 48
     - 54,054
     - 13,112

Even the smallest table leaves the partition near the locked ceiling of
44,000 cells, so the size must come from the queues, buffers and table
registers of the RTL, not from the table size.

Current run
-----------

From ``build/tlb_xbar/place_report.txt``::

  wns max -0.23
  tns max -0.23
  utilization 49.4%
  cells 49452 (flops and clock gates 11861, buffers 7220), taps and end caps 2332
  threshold mix: LVT 48446, RVT 887, SLVT 119 (0.2% of cells)

and after the global route, which left no overflow::

  wns max -31.79
  tns max -7128.08

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis at 16 entries (plan 22,000)
     - 46,312, of which 11,702 flops
   * - outline
     - 135.000 um square, core 17,935 um2
   * - utilization (cells, taps and SRAM over the core)
     - 49.4% (46% at the floorplan)
   * - WNS / TNS placed, SS
     - -0.2 ps / -0.2 ps
   * - WNS / TNS on global routes, SS
     - -31.8 ps / -7,128 ps
   * - run time, synthesis to placement with the global route
     - 103 s, 19 s, 64 s, 517 s; peak 1.7 GB

Paths for the RTL
-----------------

On global routes the worst paths are the allocator's: from a bank's slot
request register (``slot_request_q[2]``) and from the held replay
(``u_replay.held_valid_q``) through about twenty gates to the lookup
registers (``g_lookup[2].u_lookup.lookup_q[24]``, -32 ps) and to the parking
free map (``u_mmt.u_park.available[5]``, -32 ps). Earlier snapshots of the RTL
also failed from an input port through five gates into the port queue
(``port_req_valid[4]`` to ``g_port[4].u_port.candidate_q``, -92 ps) and from the
table state to the first stage of the miss processing
(``u_mmt.u_table.state[0]`` to ``u_mmt.u_process.c1[12]``, with a 56-load select
net, -89 ps). Neither is among the ten worst placed paths of the current
run; on global routes only the five worst were reported.

Not checked
-----------

Hold, the FF corner, the clock tree, detailed routing and sign-off were not
run. The parking SRAM's view is typical only and carries a 10% derate.

Twenty chains and the decoded replay register
---------------------------------------------

The next build has 20 scan chains (``XBAR_CHAINS``) and the RTL in which the
replay register decodes its port and bank into flops and drops its shared
valid, so the allocator no longer fans ``held_valid_q`` out. That path has
left the worst list; the allocator's paths from the miss queue's throttle
now lead it::

  u_mmt.u_queue.throttle_reg/QN ... g_lookup[1].u_lookup.lookup_q[17]_reg/D
  wns max -42.73
  tns max -6699.75

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 46,402, of which 11,702 flops
   * - outline
     - 137.160 um square, core 18,518 um2
   * - utilization
     - 48.0%
   * - WNS / TNS placed, SS
     - 0 / 0 (worst slack +0.01 ps)
   * - WNS / TNS on global routes, SS
     - -42.7 ps / -6,700 ps, no overflow
   * - scan stitching (20 chains of 585 or 586 flops, sectors)
     - WNS -12.0 ps / TNS -606 ps at SS, hold -20.7 ps at FF, ideal clock
   * - run time (4 threads), peak memory
     - synthesis 99 s, floorplan 21 s, power 73 s, placement 601 s (1.7 GB), scan 158 s (1.3 GB)

The allocator's twenty levels of logic still miss by 43 ps on global routes,
and they also make the queue-entry gates' enables late in the clock tree
stage (see the clock-tree record).
