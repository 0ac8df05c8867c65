Runs
====

One row per run that decided something. WNS and TNS are setup at SS; hold is the worst hold
slack at FF; overflow is the global router's; DRC counts the router's markers.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``tlb_bank``
     - first floorplan, square-top rule, 108.2 x 150.1 um
     - global route
     - n/a
     - n/a
     - not run
     - 11 (M3 mouths of the SRAM channels)
     - not run
     - n/a
     - tlb_bank-place.rst
   * - ``tlb_bank``
     - outline from the SRAM channels, 122.5 x 132.8 um
     - placement, global route
     - +30.4 placed, -32.3 routed
     - 0 placed, -436 routed
     - not run
     - 11
     - not run
     - 1,373 (cells and taps)
     - tlb_bank-place.rst
   * - ``tlb_bank``
     - scan stitching, clock tree with the SRAM clocks hung early
     - clock tree
     - -1.1
     - -1.1
     - -14.1 (FF)
     - not run
     - not run
     - 1,412
     - not yet recorded (chains in tlb_bank-scan.rst)
   * - ``tlb_xbar``
     - 32 table entries
     - placement, global route
     - -0.2 placed, -32.2 routed
     - -0.2 placed, -7,224 routed
     - not run
     - 0
     - not run
     - 9,389 (cells and taps)
     - tlb_xbar-place.rst
   * - ``gurk_tlb``
     - local reset synchronizers merged back into one by synthesis
     - placement, global route
     - -194.2 placed, -258.4 routed
     - -2,841 placed, -4,346 routed
     - not run
     - 0
     - not run
     - 3,182 (cells and taps)
     - gurk_tlb-place.rst
   * - ``gurk_tlb``
     - synchronizers kept apart, placement-stage views (estimate)
     - placement, global route
     - 0.0 placed, -17.5 routed
     - 0 placed, -115 routed
     - not run
     - 0
     - not run
     - 3,188 (cells and taps)
     - gurk_tlb-place.rst
   * - ``gurk_tlb``
     - trunk and H-tree to five taps, top branch beside the root, placement-stage views (estimate)
     - clock tree with repair
     - 0.0 (worst +6.2)
     - 0
     - +9.5 (FF)
     - not run
     - not run
     - 3,328 (cells)
     - gurk_tlb-cts.rst
   * - ``gurk_tlb``
     - the same, top branch's buffer beside its trunk buffer
     - clock tree with repair
     - 0.0 (worst +9.4)
     - 0
     - +9.8 (FF)
     - not run
     - not run
     - 3,276 (cells)
     - gurk_tlb-taps.rst, gurk_tlb-cts.rst
   * - ``tlb_bank``
     - registered fill channel, sector chains, clock pin below the SRAM row
     - placement, global route
     - 0 placed, -34.5 routed
     - 0 placed, -219 routed
     - not run
     - 0
     - not run
     - 1,437 (cells and taps)
     - tlb_bank-scan.rst
   * - ``tlb_bank``
     - the same, registers held back behind the SRAM clocks
     - clock tree
     - +4.2
     - 0
     - -2.6
     - not run
     - not run
     - 1,498 (standard cells)
     - tlb_bank-cts.rst
   * - ``tlb_bank``
     - the same, threshold swaps after extraction
     - GDS, views, sign-off
     - -0.2 (extracted)
     - -0.2
     - +0.1
     - 0
     - 0
     - 1,514 (standard cells)
     - tlb_bank-route.rst, tlb_bank-finish.rst, tlb_bank-signoff.rst
   * - ``tlb_xbar``
     - 16 table entries, 20 scan chains, decoded replay register
     - placement, global route
     - 0 placed, -42.7 routed
     - 0 placed, -6,700 routed
     - not run
     - 0
     - not run
     - 8,530 (cells and taps)
     - tlb_xbar-place.rst
   * - ``tlb_xbar``
     - cloned clock gates
     - clock tree
     - -9.4
     - -122
     - -24.3
     - not run
     - not run
     - 9,355 (standard cells)
     - tlb_xbar-cts.rst
   * - ``tlb_xbar``
     - cloned clock gates, repair on global routes
     - global route, stopped at detailed routing
     - -15.0
     - -200
     - -37.0
     - 0
     - not run
     - n/a
     - tlb_xbar-route.rst
   * - ``gurk_tlb``
     - first routing, placement-stage views (estimate)
     - detailed route, first pass (stopped)
     - -26.1 on global routes after repair
     - -220 on global routes after repair
     - +4.9 (FF, global routes)
     - 0
     - 7,884 after the first pass
     - not measured
     - gurk_tlb-route.rst
   * - whole block
     - flat timing: top and crossbar partition at the clock tree, banks routed (estimate)
     - flat timing in sta
     - -347.5 (func, SS; scan inputs)
     - -8,705
     - -21.0 (func, FF)
     - n/a
     - n/a
     - n/a
     - gurk_tlb-flat.rst
   * - whole block
     - flat timing again: top tree with its branch beside the trunk, scan budgets by mode (estimate)
     - flat timing in sta, functional mode
     - -26.5 (SS; cluster inputs)
     - -226
     - -32.1 (FF)
     - n/a
     - n/a
     - n/a
     - gurk_tlb-flat.rst
   * - ``gurk_tlb``
     - lighter grid: sparse rail cuts, narrow stacks to M7 (estimate)
     - placement, global route
     - 0.0 placed, -114.2 routed
     - 0 placed, -239 routed
     - not run
     - 0
     - not run
     - 3,194 (cells and taps)
     - gurk_tlb-place.rst, gurk_tlb-route.rst
   * - ``gurk_tlb``
     - tree on the lighter grid's placement, a register left on a branch net (estimate)
     - global route and repair, stopped in the detailed route
     - -246.6 on global routes after repair
     - -31,914 on global routes after repair
     - -17.3 (FF, global routes)
     - 0
     - stopped in the first pass
     - n/a
     - gurk_tlb-cts.rst
   * - ``gurk_tlb``
     - sinks on branch nets buffered (estimate)
     - clock tree with repair
     - -9.5
     - -10.5
     - +9.8 (FF)
     - not run
     - not run
     - 3,385 (standard cells)
     - gurk_tlb-cts.rst
   * - ``gurk_tlb``
     - lighter grid, sinks on branch nets buffered, placement-stage views (estimate)
     - detailed route, third pass (stopped)
     - -52.1 on global routes after repair
     - -988 on global routes after repair
     - -28.9 (FF, global routes)
     - 0
     - 5,727 and 689 after the first two passes, 360 at 80% of the third
     - not measured
     - gurk_tlb-route.rst
   * - ``tlb_xbar``
     - register-driven response and miss-queue enables (RTL of 4bf1c37)
     - placement, global route
     - -0.9 placed, -51.3 routed
     - -1.1 placed, -15,273 routed
     - not run
     - not run
     - not run
     - 8,627.5 (cells and taps)
     - tlb_xbar-cts.rst
   * - ``tlb_xbar``
     - the same, cloned clock gates
     - clock tree with repair
     - +0.3
     - 0
     - -25.3 (FF)
     - not run
     - not run
     - 9,374.1 (standard cells)
     - tlb_xbar-cts.rst
   * - ``tlb_xbar``
     - the same, routed at eight threads, threshold swaps
     - GDS and views
     - -9.6 (extracted, after swaps)
     - -71
     - -21.0 (FF, extracted)
     - 0
     - 0 after nine passes
     - 9,487.4 (cells and taps)
     - tlb_xbar-route.rst
   * - ``gurk_tlb``
     - rebuilt on the partitions' routed views
     - clock tree with repair
     - -49.5
     - -553
     - 0.0 (FF)
     - not run
     - not run
     - 3,304.0 (standard cells)
     - gurk_tlb-cts.rst
   * - ``gurk_tlb``
     - register groups balanced by delay buffers
     - clock tree with repair
     - +1.9
     - 0
     - +9.2 (FF)
     - not run
     - not run
     - 3,333.6 (standard cells)
     - gurk_tlb-cts.rst
   * - ``gurk_tlb``
     - the same, routed at eight threads
     - detailed route and finishing
     - -45.2 (extracted)
     - -220
     - -22.5 (FF, extracted)
     - 0
     - 6 (tap shorts to VDD)
     - 3,931.9 (cells and taps)
     - gurk_tlb-route.rst
   * - ``gurk_tlb``
     - the same, ``signoff --only`` without drc, lvs and function
     - sign-off (partial)
     - -53.7
     - -297
     - -20.7 (FF)
     - not run
     - not run
     - not run
     - gurk_tlb-signoff.rst
   * - ``tlb_xbar``
     - ECO trial on the routed partition
     - ECO route, stopped (DRT-1231)
     - -0.4 (before the route)
     - not run
     - -26.8 (FF, before the route)
     - not run
     - 749 after pass 1
     - not run
     - tlb_xbar-eco.rst
   * - ``gurk_tlb``
     - ECO stage on the routed top, finished
     - GDS
     - -37.1 (extracted)
     - -153
     - -16.0 (FF, extracted)
     - 0
     - 6 (tap shorts to VDD)
     - 3,970.9 (cells and taps)
     - gurk_tlb-eco.rst
   * - ``gurk_tlb``
     - the same, ``signoff --only`` grid, slack and electrical
     - sign-off (partial)
     - -45.1
     - -229
     - -14.0 (FF)
     - not run
     - not run
     - not run
     - gurk_tlb-eco.rst
   * - ``tlb_bank``
     - rebuilt on a new machine from the same files, sign-off again
     - sign-off (whole)
     - pass
     - pass
     - pass
     - pass
     - pass
     - unchanged
     - tlb_xbar-cts.rst (last section)
   * - ``tlb_xbar``
     - tree balanced at SS and FF, ICGx5 gate copies, SRAM spine of five delay buffers
     - clock tree
     - -31.5
     - -52
     - -20.6 (FF)
     - not run
     - not run
     - 9,643.5 (cells)
     - tlb_xbar-cts.rst
   * - ``gurk_tlb``
     - tree balanced to the median, hold margin 5 ps, placement-stage views
     - clock tree
     - +4.6
     - 0
     - +4.6 (FF)
     - not run
     - not run
     - 3,167.1 (the top's own cells)
     - gurk_tlb-cts.rst
   * - ``tlb_xbar``
     - routed on the balanced tree, threshold swaps, views
     - GDS
     - -46.6 (extracted)
     - -146
     - -36.3 (FF, extracted)
     - 0
     - 0
     - 9,783.4 (cells and taps)
     - tlb_xbar-route.rst
   * - ``tlb_xbar``
     - the same, whole sign-off run
     - sign-off (whole)
     - -38.9
     - -80
     - -41.5 (FF)
     - pass
     - pass
     - 9,714.3 (cells)
     - tlb_xbar-signoff.rst
   * - ``gurk_tlb``
     - rebuilt on the new views, grid with a gap over the clock pins
     - detailed route
     - -16.1 (global route)
     - -38
     - +4.8 (FF, global route)
     - 0
     - 0
     - not read
     - gurk_tlb-route.rst
   * - ``gurk_tlb``
     - the same after its ECO stage, finished and streamed
     - GDS
     - -14.2 (extracted)
     - -77
     - -17.7 (FF, extracted)
     - 0
     - 0
     - 3,901.3 (cells and taps)
     - gurk_tlb-route.rst
   * - ``gurk_tlb``
     - the same, whole sign-off run (every check)
     - sign-off (whole)
     - -21.1
     - -147
     - -6.8 (FF)
     - pass
     - 1 (routing); drc 4 width markers
     - 3,488.5 (cells)
     - gurk_tlb-signoff.rst
   * - ``tlb_xbar``
     - every clock gate cloned, balanced tree (commit 2eedb1a)
     - clock tree (route stopped for the tie fix)
     - -6.2 (placement estimate)
     - -24
     - -21.6 (FF)
     - not run
     - not run
     - 9,448.0 (cells)
     - tlb_xbar-cts.rst
   * - ``tlb_xbar``
     - rebuilt from placement, cloned gates, a tie cell for each constant
       output (commit 7864c04)
     - detailed route, GDS
     - -23.7 (extracted)
     - -496
     - -42.8 (FF)
     - 0
     - 0
     - 9,532.4 (cells, sign-off)
     - tlb_xbar-route.rst
   * - ``tlb_xbar``
     - the same, whole sign-off run, recorded
     - sign-off (whole)
     - -23.2
     - -420
     - -40.8 (FF)
     - pass
     - pass
     - 9,532.4 (cells)
     - tlb_xbar-signoff.rst
   * - ``tlb_xbar``
     - rebuilt from placement with the tie naming fix and the test
       enables' slew repair (commits d2cbf92, 8888dcc), whole sign-off run,
       recorded
     - sign-off (whole)
     - -19.4 (outputs; +0.4 inside)
     - -250
     - -42.9 (FF)
     - pass
     - pass
     - 9,553.6 (cells)
     - tlb_xbar-signoff.rst
   * - ``tlb_xbar``
     - ECO stage on that layout (commit 4999b94): routed-tree balance,
       ports timed as at sign-off, repair, incremental route
     - ECO, GDS; sign-off stopped after timing
     - -21.1 (inputs)
     - -411
     - -37.5 (FF)
     - n/a
     - 0 (router); lvs: 13 nets unrouted
     - 9,696.7 (cells and taps)
     - tlb_xbar-eco.rst
   * - ``gurk_tlb``
     - rebuilt on the crossbar partition of d2cbf92, regional tree, tie
       cells, wide-rule trunk and taps
     - ECO, GDS (no sign-off of record)
     - -52.8 (extracted, flow)
     - -169
     - -1.5 (FF, flow); taps 120.5 ps apart, three tap nets unrouted
     - 0
     - 0
     - 4,549.1 (cells and taps)
     - gurk_tlb-route.rst
   * - ``gurk_tlb``
     - the same with default-rule taps and the ECO's route started before
       its changes (commits c8f7fd5, 2c84251), whole sign-off run,
       recorded
     - sign-off (whole)
     - -49.1
     - -336
     - +3.0 (FF)
     - 0
     - 0 (router); 12 spacing markers (routing check)
     - 3,540.8 (cells)
     - gurk_tlb-signoff.rst
   * - ``tlb_xbar``
     - fixed ECO stage (commit 2c84251) on the layout of d2cbf92
     - sign-off (whole)
     - -19.6
     - -322
     - -34.0 (FF)
     - n/a
     - 0
     - 9,627.6 (cells and taps)
     - tlb_xbar-eco.rst
   * - ``gurk_tlb``
     - rebuilt with the west clock branch and sign-off port budgets in the
       ECO (commit 114e3b0), on the crossbar partition after its ECO stage
     - sign-off (whole)
     - -49.5
     - -284
     - -6.8 (FF)
     - 0
     - 0 (router); 11 spacing markers (routing check)
     - 3,445.4 (cells)
     - gurk_tlb-signoff.rst
   * - ``tlb_xbar``
     - the same layout, whole sign-off repeated with the RTL of commit
       c1f38f2, recorded: SIGNOFF OPEN, 27 passed
     - sign-off (whole)
     - -19.6
     - -322
     - -34.0 (FF)
     - n/a
     - 0
     - 9,627.6 (cells and taps)
     - tlb_xbar-latency.rst
   * - ``tlb_bank``
     - the layout rebuilt from 10a85ee, whole sign-off with the RTL of
       commit c1f38f2, recorded: SIGNOFF PASS, 28 passed
     - sign-off (whole)
     - +9.3
     - 0
     - +0.1
     - n/a
     - 0
     - n/a
     - tlb_bank-signoff.rst
   * - ``gurk_tlb``
     - station fences at the core edge, no repeaters (commit c1f38f2)
     - clock tree; global route stopped (GRT-0229)
     - -14.0 (tree stage)
     - -21
     - -3.1 (FF, tree stage)
     - not run
     - not run
     - 3,461.9 (cells)
     - gurk_tlb-stations.rst
   * - ``gurk_tlb``
     - fences 70 um below the edge, branch repeaters (three variants,
       commits 66b16ba to eb1ba40)
     - global route, stopped in hold repair
     - -342.9 to -360.1 (global routes)
     - -58,500 to -64,333
     - -95.3 to -107.9 (FF, global routes)
     - 0
     - not run
     - 3,176.0 to 3,264.0 (cells)
     - gurk_tlb-stations.rst
   * - ``tlb_xbar``
     - one tree for free-running and gated registers (commit cd84168), new machine, empty build
       folder; stage stopped by a script change in the checkout, started again on b531153
     - clock tree (placement parasitics)
     - -9.9 (after repair)
     - -10
     - -20.4 (FF, after repair)
     - n/a
     - n/a
     - 9,365.0 (cells)
     - tlb_xbar-tree.rst
   * - ``tlb_bank``
     - clock pin at the outline's centre: a short pin (global route overflow on the clock net), then
       an M5 strip from the centre to the root, with the tap search of b531153
     - sign-off (stopped after the slack check)
     - -14.9
     - -839
     - -2.8 (FF)
     - 15 on the short pin; 0 on the strip
     - n/a
     - n/a
     - tlb_bank-pin.rst
   * - ``tlb_bank``
     - rebuilt on an empty build folder, SRAM tap search of b531153, ECO stage of 09e6484, recorded:
       SIGNOFF PASS, 28 passed (hold -0.1 ps at FF before the ECO stage)
     - sign-off (whole)
     - +4.4
     - 0
     - +1.1
     - 0
     - 0
     - 1,520.1 (cells)
     - tlb_bank-signoff.rst
   * - ``tlb_xbar``
     - one-tree layout of commit b531153 as routed, before its ECO stage (finished in a separate
       checkout), not recorded: slack OPEN, electrical FAIL (56 SE pins of gate copies)
     - sign-off (whole)
     - -20.0
     - -373
     - -23.1 (FF)
     - 0
     - 0
     - n/a
     - tlb_xbar-tree.rst
   * - ``tlb_xbar``
     - one-tree layout after the ECO stage of commit 2080aeb (incremental detailed route ended with
       4,284 router markers), recorded: SIGNOFF FAIL, 26 passed, electrical (27 slew pins) and
       slack open
     - sign-off (whole)
     - -15.3
     - -142
     - -18.4 (FF)
     - 0
     - 4,284 (router, ECO); 0 at sign-off
     - 9,412.0 (cells)
     - tlb_xbar-tree.rst
   * - ``tlb_xbar``
     - ECO stage of commit 4b2ccdf on the same routed database (every net routed again, SLVT port
       input chains, slew margin 20%), separate checkout, recorded: SIGNOFF FAIL, 25 passed (lock
       not applicable there), electrical (3 slew pins at SS) and slack open
     - sign-off (whole)
     - -27.4
     - -835
     - -12.6 (FF)
     - 0
     - 0
     - 9,573.5 (cells)
     - tlb_xbar-reroute.rst
   * - ``gurk_tlb``
     - rebuilt from the floorplan on the bank of its PASS and the crossbar partition after the ECO
       of 2080aeb, H-tree tap south of the crossbar partition's pin (e4c3c2e), ECO stage of
       6745dee, recorded: SIGNOFF OPEN, 24 passed
     - sign-off (whole)
     - -18.4
     - -32
     - -7.1 (FF)
     - 0
     - 0 (router); 12 spacing markers at sign-off
     - 3,407.0 (cells)
     - gurk_tlb-rebuild.rst
   * - ``tlb_bank``
     - hold budgets -30 ps on inputs and outputs (455549f), RTL of f6ede9b, recorded: SIGNOFF FAIL,
       27 passed, slack
     - sign-off (whole)
     - +1.2
     - 0
     - -9.0 (FF, 153 endpoints)
     - 0
     - 0
     - 1,520.2 (cells)
     - tlb_bank-budgets.rst
   * - ``tlb_bank``
     - the same with SLVT input chains in the ECO (cce4b0c), recorded: SIGNOFF FAIL, 23 passed
       (gatesim, routing, DRC, LVS with 16 shorts at the port edge, slack)
     - sign-off (whole)
     - -38.8
     - -1,448
     - +1.8
     - 0
     - 0 (router); 44 markers at sign-off
     - 1,559.9 (cells)
     - tlb_bank-budgets.rst
   * - ``tlb_bank``
     - inputs -20 ps, outputs -40 ps, RVT chains (578c22b), recorded: SIGNOFF PASS, 28 passed
     - sign-off (whole)
     - +7.2
     - 0
     - +0.2
     - 0
     - 0
     - 1,529.4 (cells)
     - tlb_bank-budgets.rst
   * - ``tlb_bank``
     - SRAM clock taps trimmed on the routed wires (18894b9), recorded: SIGNOFF PASS, 28 passed;
       own checks pass
     - sign-off (whole)
     - +7.3
     - 0
     - +0.7
     - 0
     - 0
     - 1,529.5 (cells)
     - tlb_bank-taps.rst
   * - ``tlb_xbar``
     - RTL with the table's set hold, answer rule and per-bank throttle (14db3c4), density 0.62
     - global route (stopped, FLW-0130)
     - -24.1 placed (fill credit input)
     - n/a
     - not run
     - 48 (M2 11, M4 37, in a column east of the centre line)
     - not run
     - n/a
     - this table
   * - ``tlb_xbar``
     - fill credits registered at the bank pins, density 0.58 (578c22b)
     - clock tree (stopped, ODB-0440: one stand-in sink left without a net)
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - n/a
     - this table
   * - ``tlb_xbar``
     - third build: stand-in sinks on their own spots (39f359c)
     - detailed route
     - -37.2 after the tree; -69.4 on global routes after repair
     - -2,116 on global routes after repair
     - -37.2
     - 0
     - 1
     - n/a
     - tlb_xbar-mends.rst
   * - ``tlb_xbar``
     - ECO on the third build, every net routed again (39f359c)
     - finishing, threshold swaps
     - -234.3 routed, -155.8 after the swaps
     - -17,594, -9,726 after the swaps
     - -6.0 after the swaps
     - n/a
     - 1
     - n/a
     - tlb_xbar-mends.rst
   * - ``tlb_xbar``
     - ECO with repair on the new global route (582f10e), recorded: SIGNOFF FAIL, 24 passed (clocks,
       goals; open slack, electrical)
     - sign-off (whole)
     - -51.4
     - -2,670
     - -5.8
     - 0
     - 0
     - 10,251.3 (cells)
     - tlb_xbar-mends.rst
   * - ``tlb_xbar``
     - answer marks written one cycle later (branch, 5799f27)
     - placement, global route
     - 0 placed, -48.4 routed
     - 0 placed, -11,190 routed
     - not run
     - 0
     - not run
     - n/a
     - tlb_xbar-mends.rst
   * - ``tlb_xbar``
     - fourth build: answer marks a cycle later (0bc7624), separate build folder
     - global route
     - -12.9 after the tree; -39.6 on global routes after repair
     - -1,767 on global routes after repair
     - -37.5
     - 0
     - not run
     - n/a
     - tlb_xbar-mends.rst
   * - ``tlb_xbar``
     - the same with port registers held beside their pins (trial, not kept)
     - placement, global route
     - 0 placed, -119.8 routed
     - 0 placed, -33,088 routed
     - not run
     - 17
     - not run
     - n/a
     - tlb_xbar-mends.rst
   * - ``gurk_tlb``
     - rebuilt on the bank of 18894b9 and the crossbar partition's third build, recorded: SIGNOFF
       OPEN, 24 passed (slack, electrical, routing, ir, levels)
     - sign-off (whole)
     - -30.6
     - -176
     - -7.6
     - 0
     - 0 (router); 36 spacing markers at sign-off
     - 3,438.8 (top's own cells)
     - gurk_tlb-mends.rst
   * - whole block
     - flat timing on the new hold budgets, all levels routed
     - flat timing in sta
     - -46.3 (func, SS; inside the levels)
     - -450
     - -7.6 (func, FF; cluster inputs)
     - n/a
     - n/a
     - n/a
     - gurk_tlb-mends.rst
   * - ``tlb_bank``
     - the same layout, sign-off again in the checkout of cd44886 (response buffer of ten places;
       the bank's netlist is unchanged), recorded: SIGNOFF PASS, 28 passed
     - sign-off (whole)
     - +7.3
     - 0
     - +0.7
     - 0
     - 0
     - 1,529.5 (cells)
     - tlb_bank-taps.rst
   * - ``tlb_xbar``
     - credit kept from grant to response, ten response places, a third of the period at the
       ports (cd44886), outline 139.32 um
     - clock tree
     - -122.6 on global routes at placement (queue head into ``popped_q``); +5.1 after the tree
     - -7,380 on global routes at placement; 0 after the tree
     - +9.5 after the tree
     - 36 gcells at placement, by 1 or 2
     - not run
     - 8,751.8 (synthesized, with the SRAM)
     - this table
   * - ``tlb_xbar``
     - fifth build (cd44886): routing, ECO with repair on the new global route, finishing and
       threshold swaps; sign-off not run
     - views
     - -71.8 routed; -4.8 after the swaps
     - -1,035; -4.8 after the swaps
     - -33.9; -29.5 after the swaps (decision-stage registers on a late clock leaf)
     - 0
     - 3 after routing, 5 after the ECO
     - n/a
     - tlb_xbar-credits.rst
   * - ``tlb_bank``
     - the same layout, sign-off again in the checkout of cbf4f1a (sixteen response places and
       the miss queue's stored bank; the bank's netlist and floorplan are unchanged), recorded:
       SIGNOFF PASS, 28 passed
     - sign-off (whole)
     - +7.3
     - 0
     - +0.7
     - 0
     - 0
     - 1,529.5 (cells)
     - tlb_bank-taps.rst
   * - ``tlb_xbar``
     - sixth build (cbf4f1a): sixteen response places, bank stored in the miss queue's slots,
       outline 150.12 um; placement, tree and routing
     - routing
     - -48.2 on global routes at placement; +8.1 after the tree; -58.8 at global route, +5.1
       after its repair
     - -4,503 at placement; 0 after the tree; -4,202 at global route, 0 after its repair
     - +5.0 after the tree; +0.9 after the global route's repair
     - 0
     - 0
     - 10,018.4 (synthesized, with the SRAM)
     - tlb_xbar-places.rst
   * - ``tlb_xbar``
     - sixth build (cbf4f1a): ECO with the late-group move, finishing and threshold swaps
     - views
     - +5.1 at the ECO's new global route; +3.2 on the final database
     - 0
     - +5.8 at the ECO's new global route; +3.1 on the final database
     - 0
     - 0 after routing, 0 after the ECO
     - 11,903.8 (cells and taps, final)
     - tlb_xbar-places.rst
   * - ``gurk_tlb``
     - floorplan at 436.32 um on the sixth crossbar build's views and the signed-off bank
     - clock tree
     - +10.0 after the tree (placement estimate)
     - 0
     - +4.2 after the tree
     - n/a
     - not run
     - 3,195.2 (top's own cells)
     - tlb_xbar-places.rst
   * - ``gurk_tlb``
     - the same top, routing stage
     - routing
     - -222.2 at global route, -47.3 after its repair
     - -20,928 at global route, -512 after its repair
     - +4.9 after the repair
     - 0
     - 0
     - n/a
     - tlb_xbar-places.rst
   * - ``tlb_bank``
     - rebuilt from the committed files on a new machine; ECO moving a late group across a
       clock gate (commit cbf4f1a)
     - views; sign-off FAIL on equivalence, RTL and the workload run
     - -1.8 on the final database
     - -3.3
     - +3.0
     - 0
     - 0
     - 1,529.5 (cells)
     - tlb_xbar-leaves.rst
   * - ``tlb_bank``
     - the same, with the move held to the group's own clock (commit 12e7fc8)
     - sign-off, SIGNOFF PASS
     - +7.3 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 1,529.5 (cells)
     - tlb_xbar-leaves.rst
   * - ``tlb_xbar``
     - seventh build (05310a2): clock leaves and gate copies of at most 20 registers
     - views
     - -86.1 at global route, +3.7 after its repair; +3.1 at the ECO's new global route; +2.3
       on the final database
     - -5,930 at global route, 0 after its repair
     - +4.3 after the routing repair; +5.9 at the ECO's new global route; +2.4 on the final
       database
     - 0
     - 1 after routing, 0 after the ECO
     - 11,801 (cells, sign-off)
     - tlb_xbar-leaves.rst
   * - ``tlb_xbar``
     - the same, swap stage with the ports timed as at sign-off and nine clock gates to SLVT
       (commit 1e9fcae)
     - sign-off, SIGNOFF FAIL (slack, one output by 2.0 ps)
     - +1.6 on the final database (ports as at sign-off)
     - 0
     - +2.4 on the final database
     - 0
     - 0
     - 11,801 (cells, sign-off)
     - tlb_xbar-leaves.rst
   * - ``tlb_bank``
     - rebuilt on a new machine from the committed files (checkout of 41360da)
     - sign-off, SIGNOFF PASS, 29 passed (record compared: 23 of 23)
     - +7.3 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 1,529.5 (cells)
     - gurk_tlb-constants.rst
   * - ``gurk_tlb``
     - early check on both partitions' placement views: constraints of 392ab4e, then of 07c674c
       (the tag's source bit held at 0)
     - early check, constrained 17 of 19 (4 bank inputs unconstrained in both modes), then 19
       of 19
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gurk_tlb-constants.rst
   * - ``tlb_xbar``
     - rebuilt from the committed files, swap stage with the 5 ps margin (checkout of 47a1733)
     - sign-off, SIGNOFF FAIL, 24 passed (sdc, exceptions, clocks and constrained on the audit's
       time-out)
     - +6.0 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 11,801 (cells, sign-off)
     - tlb_xbar-rebuild.rst
   * - ``gurk_tlb``
     - on the bank of 2026-12-27 and the crossbar partition rebuilt on 2026-12-28
     - routing (ECO stopped with the session)
     - -43.2 (global route, after repair)
     - -224.8
     - +4.9 (global route)
     - 0
     - 0
     - n/a
     - tlb_xbar-rebuild.rst
