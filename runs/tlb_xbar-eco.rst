Crossbar partition ECO trial
============================

We tried to close the crossbar partition's open sign-off items (hold at FF,
setup at SS, data slew, port skew and clock slew, and the own skew target)
by an ECO on its routed and swapped database, so that the tree stage and
the route would not have to run again. The trial did not reach a routed
result, and its script is not in the repository yet. This record keeps
what the runs showed.

Method
------

The ECO read ``final.odb`` with ``final.spef`` for each corner, on top of
a placement estimate for the nets that it changes. Read in that order, its
session matched the first whole sign-off run closely:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - ECO session
   * - setup at SS (ps)
     - -7.3
     - -7.3
   * - hold at SS (ps)
     - -4.0
     - -4.0
   * - hold at FF (ps)
     - -25.7
     - -25.6

It then balanced the clock by units (a clock gate with every register
below it, or one leaf buffer of the free-running tree): stronger gates
where the slew at their registers was over 65 ps at SS, stronger leaf
buffers below late gates, and ``BUFx2`` delay buffers ahead of early
units. Slew, hold and setup repair followed, then an incremental route of
every net whose pins or cells changed.

Findings
--------

- Delaying early units round by round moved the mean up with them (206 to
  218 ps), and each round's buffers made the next round's early units.
  That version ended at -61.7 ps setup and -65.5 ps hold at FF and was
  stopped. With the target fixed at the routed tree's mean, the units were
  expected at 205.3 to 296.1 ps at SS (181.6 to 297.8 ps before), a spread
  of about 91 ps, still over the 80 ps limit.
- Moving a late gate one level up the tree made it 35 ps earlier, but the
  gates left on that level came out 8 to 43 ps later. A buffer of its own
  for each late gate made it later. Removing a trunk level gained nothing,
  since the gate then drives every leaf.
- Hold at FF cannot be closed by data-path delay within the budgets. The
  endpoints that miss 25 ps at FF have 18 to 30 ps of setup slack at SS,
  and a delay cell costs about twice its FF delay at SS. Of 2,268 endpoints
  under 6 ps of hold slack, only 66 took a delay cell, and of the 911
  failing input ports only 137 had room even at the port. Hold repair with
  buffers inserted 981 buffers and stopped at -26.8 ps (RSZ-0064).
- The cause is the tree. The budgets count from a register behind a cloned
  gate, clocked at 131 ps at FF and 251 ps at SS, while a free-running leaf
  register is clocked at 181 ps and 269 ps. Gated branches are mostly
  cells and free-running ones mostly wire, so their skew changes with the
  corner, and 5% of about 250 ps of insertion takes the rest of the window.
  The fix is a tree balanced at both corners in the tree stage.
- The incremental detailed route is in effect a full one on this
  partition: pin access 11.7 minutes, pass 0 26 minutes (13,381 markers),
  pass 1 22 minutes (749), about 25 GB at four threads. The third pass
  stopped on a pin without an access point (DRT-1231,
  ``u_mmt.u_queue.g_column[1].g_row[6].word[34]_reg/SE``), on a net that
  the ECO had not touched, so no database was written.

Not run
-------

Sign-off and the own clock-target check on an ECO result, and the GDS and
views of one. The crossbar partition's figures in the README stay those of
its first whole sign-off run.

ECO stage on the routed partition (flow/eco.tcl)
================================================

Commit 4999b94 puts an ECO stage between routing and finishing
(``make xbar-eco``): a clock balance on the routed tree, with the port
budgets timed from the register nearest each corner's mean as sign-off's
one-corner sessions do, then slew, setup and hold repair and an
incremental route. It ran on the partition of commits d2cbf92 and 8888dcc
(the recorded sign-off run above), in a checkout of commit 4999b94 with a
build folder of its own, then finishing, threshold swaps, views and GDS.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Register clock latency before (mid-way between early and late)
     - 224.6 to 286.4 ps at SS, mean 252.0 ps; 134.0 to 185.1 ps at FF,
       mean 156.1 ps
   * - Balance
     - 280 delay buffers of the tree stage taken back (groups late at both
       corners), 14 added before early groups that keep 10 ps of setup
       slack beyond the step (21.6 ps at SS, 12.0 ps at FF)
   * - After the balance
     - 225.3 to 262.4 ps at SS, mean 245.4 ps; 135.1 to 170.3 ps at FF,
       mean 152.3 ps
   * - Repair (placement estimate on changed nets)
     - 1,150 hold buffers, 31 setup buffers, 213 cells resized; setup
       -35.1 ps at SS, hold -30.7 ps at FF (TNS -21.8 ns), sign-off's
       references
   * - Incremental route
     - 1,940 changed nets and 44,864 beside changed cells routed again; 0
       markers, 0 antenna violations; 65 minutes, 26.5 GB
   * - Extracted, threshold swaps
     - 1,604 cells to SLVT, 181 buffers one threshold slower; SLVT 7.94%

A sign-off run on this layout (stopped once slack, electrical and the
netlist checks had reported) gave, against the recorded run above:

.. list-table::
   :header-rows: 1

   * - Item
     - ECO layout
     - Recorded run
   * - hold at FF
     - -37.5 ps, 1,964 endpoints, 26.0 ns in all
     - -42.9 ps, 2,291 endpoints, 50.0 ns
   * - hold at TT
     - -25.5 ps, 1,043 endpoints
     - -34.5 ps, 2,128 endpoints
   * - hold at SS
     - -23.2 ps, 57 endpoints (``bank_result_data`` into ``result_q``)
     - -32.3 ps, 1,633 endpoints
   * - setup at SS
     - -21.1 ps, 85 endpoints, ``port_req_data`` into the port queue
       entries
     - +0.4 ps inside; output setup -19.4 ps
   * - slew
     - 2 pins at SS, worst 337.9 ps
     - 9 pins, worst 378.2 ps
   * - lvs, parasitics
     - fail: 13 of the 14 new delay buffers' nets have no wire or only
       part of one
     - pass
   * - rtl, structure, equiv, power, ir
     - could not run: each new delay buffer's cell and net had one name,
       which the netlist readers refuse
     - pass

So the balance and the repair took about half of the input hold away at
FF and most of it at SS, and cost input setup at SS; the layout is not
usable as it stands. Both faults are fixed in commit 2c84251: the
incremental route starts before any change (the new delay buffers' nets
were made before its start, and it left them unrouted), a check after the detailed route stops the stage on any net with pins
and no wire, and the delay buffers are named ``<net>_buffer``. The stage
has not run again since. The hold that stays comes from the port queue
entries' feed branches: the gate feed's wires to ``clock_gate_group_1_2``
and on to ``clock_gate_group_0_13`` are 60 and 54 ps at FF, against 40 and
38 ps on the branch of the reference register, and wire delay scales less
between the corners than a buffer's, so no delay buffer matches them at
both corners. A feed with repeaters on its long wires, built in the tree
stage, would take that difference away.

Fixed stage on the layout of d2cbf92
------------------------------------

The fixed stage (commit 2c84251) ran in the main build on the routed
layout of d2cbf92 and 8888dcc, then finish, GDS and the three timing views
(`make xbar-final xbar-views`, 55 minutes for the ECO at eight threads).
Its report::

  Register clock latency before; SS 224.6 to 286.4 ps, mean 252.0 ps; FF 134.0 to 185.1 ps, mean 156.1 ps
  Register clock latency after 280 delay buffers taken back and 14 added; SS 225.3 to 262.4 ps, mean 245.4 ps; FF 135.1 to 170.3 ps, mean 152.3 ps
  After repair, placement estimate on the changed nets
    SS  setup WNS    -35.1 TNS    -8757.5   hold WNS    -25.9 TNS     -252.6
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -30.7 TNS   -21775.9
  Detailed route violations: 0
  Nets with pins and no wire after the detailed route: 0

The recorded whole sign-off on the result gives SIGNOFF FAIL with 25
checks passed. The electrical check fails only because its pending row has
nothing left to cover (no slew pin over at any corner), so that row is
removed.

.. list-table::
   :header-rows: 1

   * - Check
     - After the ECO stage
     - Routed layout before it
   * - hold at FF
     - -34.0 ps, 1,955 endpoints, 25.5 ns in all
     - -42.9 ps, 2,291 endpoints, 50.0 ns
   * - hold at TT
     - -23.8 ps, 1,326 endpoints
     - -34.5 ps, 2,128 endpoints
   * - hold and setup at SS
     - hold -25.7 ps (55), setup -19.6 ps (70), both
       ``bank_result_data`` into ``result_q``
     - hold -32.3 ps (1,633); setup +0.4 ps inside, outputs -19.4 ps
   * - slew at SS
     - 0 pins, worst 315.2 ps
     - 9 pins, worst 378.2 ps
   * - port skew at SS
     - 22.8 ps
     - 34.4 ps
   * - cell area, power
     - 9,627.6 um2, 20.94 mW
     - 9,553.6 um2, 21.29 mW
   * - everything else
     - pass (drc, lvs, ir 0.32%, routing and the function checks)
     - pass

The own checks on the result (`make -k clock-targets-tlb_xbar
area-targets-tlb_xbar scan-shift-tlb_xbar`) give skew 50.9 ps at SS and
46.5 ps at FF, the parking SRAM's lead 46.2 ps at SS, hold buffers 7.62%,
SLVT 8.33% and all 20 chains shifting; utilization is now 54.31%, just
over its band of 46% (2 below to 8 above), so that check fails and has a
pending row.

So the balance and the repair took a fifth off the worst input hold and
half of its total, and closed the outputs and the slew. What stays is the
port queue entries' feed branches, as before, plus a small setup and hold
window on the bank results at SS that the repair did not close. The
layout picture is runs/tlb_xbar-final.png.
