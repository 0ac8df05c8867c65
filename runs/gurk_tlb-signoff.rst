Top sign-off, before the ECO stage
==================================

The top was routed (see the routing record) and finished from its routed
database, before the ECO stage existed. Its GDS was merged with the
partitions' own by ``flow/gds_gurk_tlb.py`` as it stands since commit
a0d6b0b, in a checkout of commit d43acc5 with a build folder of its own
(the same top, bank and crossbar partition files as the main build). The
run left out drc and lvs, which read the whole chip flat, and the function
checks, which CI runs::

  signoff run signoff/gurk_tlb.toml --only lock,design,size,structure,crossings,
    placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical,sdc,
    constrained,exceptions,levels,power,ir -j 4

It was not recorded in runs/signoff.csv, because the top changes in its
ECO stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, design, placement, parasitics, corners, power, macros,
       sdc, constrained, exceptions
     - pass
     -
   * - structure
     - fail
     - 20 unread write-data bits (``reg_wdata[31:12]``), now listed under
       ``[[allow]]``; ``--only structure,crossings`` then passed
   * - crossings
     - fail
     - the register port's crossings had no ``[[crossing]]`` entries; with
       the six entries now in the configuration both checks pass
   * - grid
     - fail
     - 32 supply pins on no net: the 16 trunk and H-tree buffers, which are
       dont_touch, and ``global_connect`` passes over those
   * - ir
     - error
     - could not count the same 16 buffers' current
   * - electrical
     - fail
     - 12 pins over 320 ps at SS, worst 656.2 ps on the test enable of
       ``clone_1_u_fill.u_input_gate.u_icg``
   * - slack
     - fail
     - setup -53.7 ps at SS, hold -16.1 ps at SS and -20.7 ps at FF
   * - clocks
     - fail
     - port skew 74.7 ps at SS against 45.5 ps, 132 of 1,669 port registers
       over (``u_fill.taken_q`` at 552.8 ps, mean 478.1 ps)
   * - routing
     - fail
     - the two shorts and two spacing errors between the ``u_bank0`` and
       ``u_bank2`` tap nets and the M6 straps, as the router reported
   * - levels
     - fail
     - "no run of its own has judged this GDS" for both partitions: the
       separate build folder held no partition runs, so this says nothing
       about the partitions' own records

The verdict was SIGNOFF FAIL, 11 passed. Slack in detail::

  fail setup/func/SS: -0.053687 ns, cluster_req_valid[1] to g_port[1].u_req_station.credits_q[0]_reg/D;
       10 of 11592 endpoints miss, by 0.2971 ns in all
  fail hold/func/SS: -0.016121 ns, cluster_req_data[324] to g_port[5].u_req_station.skid_q[44]_reg/D;
       53 of 11533 endpoints miss
  fail hold/func/FF: -0.020684 ns, u_registers.wdata_q[5]_reg/QN to u_registers.fill_count_q[5]_reg/SI;
       193 of 11533 endpoints miss, by 1.07 ns in all
  note: timed by the project's Liberty views as given, not flat: tlb_bank, tlb_xbar

The flow's own extracted figures on the same database were -45.2 ps of
setup and -23.0 ps (SS) and -22.5 ps (FF) of hold, so the flow reads setup
8.5 ps kinder than sign-off here.

Fixes that followed
-------------------

- The finishing stage clears dont_touch before ``global_connect``. On this
  database that connected all 32 supply pins, as a scratch session showed
  (32 unconnected before, 0 after).
- The configuration lists the unread write bits and the register port's
  crossings.
- The ECO stage (``flow/eco_gurk_tlb.tcl``) repairs slew, hold and setup
  on the extracted parasitics, and routes the two bank taps that the router
  had shorted to VDD again.

Not run
-------

drc, lvs, bench, coverage, mutants, gatesim, equiv and rtl at the top, and
any check on the top after its ECO stage.

Whole sign-off run on the rebuilt top
=====================================

``signoff run signoff/gurk_tlb.toml --out build/signoff/gurk_tlb -j 4``,
every check, on the top rebuilt on the crossbar partition's balanced tree
and streamed after its ECO stage (layout of commit 618fbea, record commit
0a009b6), with the bank's and the crossbar partition's own sign-off runs in
the build folder. 72 minutes at four threads. Verdict SIGNOFF FAIL, 21
passed; failed drc, lvs, levels and record; open (on rows of the pending
list that described the older top) routing, ir, slack, clocks and
electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first item
   * - lock, size, structure, design, equiv, placement, bench, coverage,
       rtl, crossings, gatesim, grid, macros, power, parasitics, corners,
       mutants, exceptions, constrained, sdc, goals
     - pass
     - power 184.75 mW with each bank at 39.02 mW and the crossbar
       partition at 21.48 mW of their own runs; the grid passes with the
       trunk and H-tree buffers on their supplies
   * - lvs
     - fail
     - one short joining ``bank_lookup_data[47]``, ``[114]``, ``[181]`` and
       ``[248]``: inside the crossbar partition six constant-low outputs
       share one tie net
   * - drc
     - fail
     - two M6.W.3 and two M7.W.3 markers at (352.9, 260.4) um: the trunk
       and H-tree rule of double width is an even multiple of the minimum
       width, which the kit forbids (370 of 1,849 windows checked)
   * - routing
     - open
     - one M6 spacing marker between ``clock_top`` and ``net4083`` at
       (140.56, 139.66) um; the tap shorts of the older top are gone
   * - ir
     - open
     - 3.52% on VDD at ``u_bank3`` and 4.26% on VSS at ``u_bank1``, limit
       2%; the worst node of each net is the one node at which the check
       puts a partition's whole current (``ir/VDD.voltage.csv`` has one
       row for each partition instance)
   * - slack
     - open
     - setup -21.1 ps at SS (11 endpoints, cluster inputs into the
       stations' credit registers), hold -6.8 ps at FF (11 endpoints,
       cluster inputs into the stations' skid registers) and -1.9 ps at TT
   * - electrical
     - open
     - 7 pins over 320 ps at SS, worst 433.9 ps on ``wire4591/A``, a wire
       buffer of the ECO stage
   * - clocks
     - open
     - port skew 60.1 ps at SS against 45.5 ps, one of 1,669 port
       registers over (``u_fill.taken_q`` at 524.5 ps, mean 464.4 ps)
   * - levels
     - fail
     - the crossbar partition's own run says FAIL
   * - record
     - error
     - runs/signoff.csv has no row for the top (run without --record)

Fixes that followed
-------------------

- Placement gives every constant output port other than the scan outputs
  a tie cell of its own (``flow/place.tcl``). The crossbar partition's
  synthesis netlist had given each its own buffer from one tie cell, which
  ``remove_buffers`` took away; the bank's placement is byte-identical with
  the step, and the top has no such port.
- The trunk and H-tree rule and the ECO stage's tap rule take three times
  the minimum width.

Not yet done: the top rebuilt with both fixes and signed off again.

Whole run on the rebuild with default-rule taps
===============================================

``signoff run signoff/gurk_tlb.toml --out build/signoff/gurk_tlb -j 5
--record`` on the top of runs/gurk_tlb-route.rst (last section), rebuilt
on the crossbar partition of commits d2cbf92 and 8888dcc, in a checkout of
commit 2c84251 with a build folder of its own, 63 minutes at five threads.
Verdict SIGNOFF FAIL, 21 passed. ir, drc and lvs fail only on their pending
rows, which had nothing left to hold (the drc and lvs rows are removed; the
ir row stays, see below); open routing, slack, clocks, electrical and
levels. The run was recorded: its 20 figures
are the top's rows in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - Top of 618fbea
   * - lvs
     - pass (every item)
     - one short through the crossbar partition's shared tie net
   * - drc
     - pass (every item)
     - 2 M6.W.3 and 2 M7.W.3 markers on double-width clock wires
   * - ir
     - 0.71% on VDD, 0.85% on VSS, but without the partitions' current:
       this checkout's build folder held no partition sign-off runs, and
       the power check gave each partition 0 mW (``u_bank0`` "0.0" in the
       ir script)
     - 3.52% and 4.26%, each at one partition's centre node, with each
       bank at 39.02 mW and the crossbar partition at 21.48 mW
   * - routing
     - 12 spacing markers, 6 on M6 and 6 on M7, each between a clock net of
       the top's tree or the H-tree and another net (``clock_top_region_1``,
       ``clock_h_west``, ``clock_h_centre``, ``clock_top``); nets with a
       non-default rule were held to the LEF's spacing
     - 1 M6 spacing marker
   * - slack, setup
     - -49.1 ps at SS on 18 endpoints, ``cluster_req_valid`` into the
       stations' credit registers (``g_port[4].u_req_station.credits_q[2]``);
       +43.5 ps at TT, +91.0 ps at FF
     - -21.1 ps at SS on 11 endpoints
   * - slack, hold
     - pass at every corner and in both modes: +8.3 ps at SS, +6.9 ps at TT,
       +3.0 ps at FF
     - -6.8 ps at FF on 11 endpoints
   * - clocks
     - port skew 71.8 ps at SS against 45.5 ps, 132 of 1,669 port registers
       over (``u_registers.address_q[10]`` at 513.1 ps, mean 441.3 ps); 74.3
       ps at TT, 76.9 ps at FF; clock slew 26.6 ps at TT (pass)
     - 60.1 ps at SS, one register over
   * - electrical
     - 8 pins over 320 ps at SS, 2 at TT and FF; the worst the inputs of the
       buffers of top regions 1 and 0 (408.7 and 405.9 ps at SS)
     - 7 pins, worst 433.9 ps
   * - levels
     - open: no run of its own has judged the partitions' GDS in this
       checkout, whose build folder held no partition sign-off runs
     - fail (the crossbar partition's run)
   * - cell area, power
     - 3,540.8 um2 of the top's own cells; 7.49 mW at TT for the top's own
       cells only (the partitions at 0 mW, as above)
     - 3,488.5 um2
   * - everything else
     - pass (bench, coverage, mutants, gatesim, equiv, rtl, structure,
       crossings, placement, grid, macros, power, corners, parasitics, sdc,
       constrained, exceptions, goals)
     - pass

The taps' fix made the difference in hold: the taps now come within 13.5
ps at SS and 4.1 ps at FF (runs/gurk_tlb-taps.rst), and the top's ECO
stage closed hold on extracted parasitics without leaving a miss. The
remaining setup miss is on cluster inputs into the stations, as before.
The port skew comes from the top's own registers: the top's register file
(``u_registers``) hangs late on its region's tree. The IR and power
figures of this run leave the partitions out, so they judge the top's own
cells only; the run in the main checkout, with the partitions' runs
beside it, is the one that judges the partitions' current, and it has not
been made on this top.

The same top in the main checkout, with the partitions' runs
-------------------------------------------------------------

``signoff run signoff/gurk_tlb.toml --out build/signoff/gurk_tlb -j 5
--record`` on the same layout, copied into the main checkout's build
folder beside the bank's and the crossbar partition's own sign-off runs,
69 minutes. Verdict SIGNOFF OPEN, 23 passed (drc and lvs among them):
everything that fails is on the pending list. The figures are those of the
run above but for power, now 184.87 mW with each bank at 39.02 mW and the
crossbar partition at 21.29 mW of their own runs; they replace the top's
rows in runs/signoff.csv.

- ir: 3.52% on VDD at ``u_bank3`` (352.2, 138.8) um and 4.26% on VSS at
  ``u_bank1`` (70.7, 138.8) um, against 2%. Each worst node is the single
  M1 node at a partition's centre at which the check puts that partition's
  whole current, while the partition takes it through 32 M5 pin stripes
  under the top's macro grid. No own check of the drop with the current
  spread over the pins has been written.
- levels: the bank's run passes; the crossbar partition's run fails.
- slack, clocks, electrical, routing: as in the run above.

Top rebuilt with the west clock branch (commit 114e3b0)
-------------------------------------------------------

`signoff run signoff/gurk_tlb.toml --out build/signoff/gurk_tlb -j 5
--record` in the main checkout, beside the partitions' recorded runs, on
the top rebuilt from commit 114e3b0 on the crossbar partition after its
ECO stage (61 minutes)::

  FAIL  clocks       16 of 17 items passed, 3651 s
          fail pending/*: nothing fails under the pending row gurk_tlb:clocks: remove the row
  SIGNOFF FAIL gurk_tlb (not signed off): 23 passed; failed: clocks; open: routing, ir, slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Top of 114e3b0
     - Top of 2c84251
   * - setup at SS
     - -49.5 ps, 15 endpoints (``cluster_req_valid`` into the stations'
       credit registers)
     - -49.1 ps, 18 endpoints, the same
   * - hold at FF
     - -6.8 ps, 37 endpoints (``cluster_rsp_ready`` into the response
       stations' credit registers)
     - +3.0 ps
   * - port skew at SS / FF
     - 27.2 / 13.6 ps
     - 71.8 / 76.9 ps
   * - slew at SS
     - 2 data pins, worst 330.1 ps
     - 8 pins, worst 408.7 ps (west regions' clock buffers)
   * - routing
     - 11 spacing markers (10 on M6, 1 on M7)
     - 12 (6 on M6, 6 on M7)
   * - IR (check's model)
     - 3.52% VDD, 4.26% VSS, at the partitions' centre nodes
     - the same
   * - power, cell area
     - 184.37 mW, 3,445.4 um2
     - 184.87 mW, 3,540.8 um2
   * - everything else
     - pass (bench, coverage, mutants, gatesim, equiv, rtl, crossings,
       grid, placement, macros, power, drc, lvs, sdc, exceptions)
     - pass

The west branch brought the top's own registers together (SS 449 to 499
ps, FF 281 to 313 ps), so the port skew passes. The cluster input setup did
not move. On the top of 2c84251 its path ran about 330 ps from the
north-edge pin, about 100 ps of it on the wire from the input buffer to
the first gate, so it
needs the stations' input logic placed nearer the pins or a repeater on
that wire. The ECO stage now reads these budgets as sign-off does, and its
repair took them to -12.6 ps on placement estimates of the changed nets,
yet the routed result is back at -49.5 ps. The new hold miss at FF was
left by the ECO stage's hold repair at -20.8 ps on its estimates. It has
not been read in detail.
