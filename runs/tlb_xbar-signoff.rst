Crossbar partition sign-off, first whole run
============================================

``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 8 --record``
on the routed partition of commit 7e2d09c (``build/tlb_xbar/final.odb`` and
``final.gds``, RTL of 4bf1c37, bench of 0fb18fc) took 52 minutes. The
partition is tested through the top's bench, as ``gurk_tlb_tb.dut.u_xbar``::

  SIGNOFF FAIL tlb_xbar (not signed off): 23 passed; failed: structure, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - slack
     - fail
     - hold -25.7 ps at FF (2,045 endpoints, TNS -18.9 ns), all inputs into port
       registers (``port_rsp_credit[2]`` to ``station_credit_q[2]``, the port
       queues' entries); setup -7.3 ps at SS on 52 outputs
       (``u_fill.g_out[2].data_q[103]`` to ``bank_fill_data[443]``) and -7.1 ps on 6
       internal paths (a port's arrival register into a lookup register)
   * - clocks
     - fail
     - port skew 50.2 ps against 45.5 ps on 60 of 3,735 port registers, the response
       registers (``g_response[3].u_response.rsp_q[15]`` at 278.5 ps, mean 228.3 ps);
       clock slew 73.8 ps against 60 ps at TT on 85 pins, the same registers behind
       their cloned gates
   * - electrical
     - fail
     - data slew over 320 ps on 33 pins at SS (worst 366.3 ps), 19 at FF, 8 at TT
   * - structure
     - fail
     - six constant outputs and four unread inputs, the reserved bits of the partition
       contract; they are now listed under ``[[allow]]`` with their reason
   * - everything else
     - pass
     - bench (3.691 hits per cycle, latency 10), coverage, mutants (86.7%, control 90%),
       gatesim, equiv, rtl, crossings, lock, size, design, placement, grid, routing,
       macros, parasitics, corners, power (19.05 mW at TT on the workload run), ir
       (0.30% on VDD, 0.32% on VSS), drc, lvs, exceptions, constrained, sdc

The figures went into runs/signoff.csv with ``--record``, so the next run's
record check compares against them.

The failures have one main cause, the partition's clock tree (see the
clock-tree record). The response registers hang late and the inputs that
feed port registers may change 20 ps before the mean port-register arrival,
so hold at FF needs padding that the repairs did not add. The slew misses
on clock and data pins sit on the same gated branches and on long nets left
by the repair on global routes. The next steps are a tree that balances each
gate to the free-running mean, and then a scripted ECO on the routed database
for the remaining hold, setup and slew.

With the ``[[allow]]`` entries, ``signoff run signoff/tlb_xbar.toml --only
structure`` passes (7 of 7 items, 6 listed constant outputs and 4 listed
unread inputs). The whole run has not been repeated with them.

Run on the balanced tree
------------------------

``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 4`` on
the partition routed on its balanced tree (commit 618fbea, see the routing
record) took 41 minutes, without --record::

  SIGNOFF FAIL tlb_xbar (not signed off): 24 passed; failed: clocks, record; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - This run
     - First whole run
   * - clocks
     - every item passes; fails only because its pending row still stood
       (the row is now removed)
     - port skew 50.2 ps against 45.5 ps, clock slew 73.8 ps against 60 ps
       at TT
   * - slack, setup at SS
     - -38.9 ps on 9 endpoints (``fill_valid`` into the fill input gate's
       enable), -9.1 ps on 9 fill outputs
     - -7.3 ps
   * - slack, hold
     - -41.5 ps at FF (2,243 endpoints), -31.8 ps at TT (1,617), -20.4 ps
       at SS (321), all from ``port_req_data`` into the port queues
     - -25.7 ps at FF (2,045 endpoints)
   * - electrical
     - 22 pins over 320 ps at SS, worst 382.8 ps, on the fill outputs
     - 33 pins, worst 366.3 ps
   * - record
     - cell area 9,714.3 um2, power 21.48 mW and setup differ from the
       recorded row of the first run
     - pass
   * - everything else
     - pass (bench, coverage, mutants, gatesim, equiv, DRC, LVS, IR,
       routing, crossings, ...)
     - pass

The balanced tree closes the clock checks and makes the partition's
timing worse, for the reasons given in the routing record. The run was
not recorded, so runs/signoff.csv still holds the first run's row.
The project's own checks on the same layout pass skew (60.7 ps at SS,
50.8 ps at FF), the SRAM clock lead (39.6 ps at SS), the hold-buffer
share (7.95%), SLVT (5.32%) and scan shift (20 chains, 11,734 flops), and
fail utilization (54.78% against 46%, at most 8 points above).

Whole run on the cloned-gate tree
=================================

``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 4
--record`` on the partition rebuilt from placement with every clock gate
cloned and each constant output given a tie cell (layout of commit
7864c04), 42 minutes at four threads. Verdict SIGNOFF FAIL, 24 passed;
failed structure; open slack and electrical. The run was recorded: its 19
figures replace the first run's row in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - This run (7864c04)
     - Balanced tree (618fbea)
   * - structure
     - fail: ``bank_lookup_data[248]`` has drivers that can fight. The tie
       step had moved ``walk_data[0]`` to a tie of its own while its old net
       kept the port's name and ``bank_lookup_data[248]``, so the netlist
       writes two drivers onto ``walk_data[0]``; the layout itself is
       right (lvs passes). Fixed in commit d2cbf92: the port that names
       the net stays on it.
     - pass
   * - clocks
     - pass
     - pass
   * - slack, setup at SS
     - -23.2 ps on 90 endpoints, ``port_req_data`` into the port queues;
       output setup -14.7 ps on 7 response outputs
     - -38.9 ps on 9 endpoints (fill input gate's enable)
   * - slack, hold
     - -40.8 ps at FF (1,771 endpoints), -31.0 ps at TT (1,120), -5.3 ps at
       SS (24), all from ``port_req_data`` into the port queues
     - -41.5 ps at FF (2,243 endpoints)
   * - electrical
     - 229 pins over 320 ps at SS, worst 798.6 ps, the test enables (SE) of
       the gate copies; 129 at TT, 149 at FF
     - 22 pins, worst 382.8 ps
   * - cell area, power
     - 9,532.4 um2, 20.96 mW
     - 9,714.3 um2, 21.48 mW
   * - everything else
     - pass (bench, coverage, mutants, gatesim, equiv, rtl, drc, lvs, ir,
       routing, crossings, macros, power, sdc, exceptions)
     - pass

The worst hold path shows why the input hold stays open. The inputs'
budget counts from ``g_port[3].u_port.g_entry[1].data_q[11]_reg``, the
register nearest the mean, clocked at 145.1 ps early at FF; the capturing
register ``g_port[4].u_port.g_entry[2].data_q[32]_reg`` is clocked at
203.1 ps late. Both hang on the gates' feed, but the feed's branch to the
capturing register's group buffer (``clock_gate_group_1_3``) takes 87.1 ps
at FF against 48.8 ps for the other's. The balance evened the groups on
placement estimates; on the layout of 618fbea the routed group buffers came
out up to 32 ps later than their estimate (the clock-tree record, Every gate
cloned), and this run's feed branches were not compared with theirs. The partition's SE pins lost their repair because
the copies were made after placement's; the tree stage now repairs them
with the test ports free (commit 8888dcc).

The project's own checks on the same layout: skew 76.4 ps at SS and 60.0
ps at FF (limit 80), insertion 315.4 ps at SS from the clock source (328.6
before), the parking SRAM's lead 39.6 ps at SS, hold buffers 6.98%, SLVT
4.52%, utilization 53.80% (pass; 54.78% before). The clock check fails on
the two tie nets that the naming fault leaves annotated in part.

Whole run on the tree with repaired test enables
================================================

``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 4
--record`` on the partition rebuilt from placement with the tie step's
naming fix (commit d2cbf92) and the tree stage's slew repair of the test
enables (commit 8888dcc), 43 minutes at four threads. Verdict SIGNOFF FAIL,
24 passed; failed structure only because its pending row had nothing left
to hold (the row is removed); open slack and electrical. The run was
recorded: its 19 figures replace the row of the run above in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - This run (d2cbf92, 8888dcc)
     - Cloned-gate tree (7864c04)
   * - structure
     - pass (every item; the pending row held nothing)
     - fail: drivers that can fight on ``bank_lookup_data[248]``
   * - clocks
     - pass: port skew 34.4 ps at SS, 29.0 ps at FF (limit 45.5), clock
       slew 57.8 ps at TT
     - pass
   * - slack, setup at SS
     - +0.4 ps inside the partition; output setup -19.4 ps (32 of 1,431
       outputs, response data)
     - -23.2 ps (90 inputs); output setup -14.7 ps
   * - slack, hold
     - -42.9 ps at FF (2,291 endpoints), -34.5 ps at TT (2,128), -32.3 ps
       at SS (1,633), all ``port_req_data`` into the port queue entries
     - -40.8 ps at FF (1,771), -31.0 ps at TT, -5.3 ps at SS
   * - electrical
     - 9 pins over 320 ps at SS, worst 378.2 ps (``place12542/A``, a data
       net); 4 at FF, the gate copies' test enables at 321.4 ps; none at TT
     - 229 pins at SS, worst 798.6 ps
   * - cell area, power
     - 9,553.6 um2, 21.29 mW
     - 9,532.4 um2, 20.96 mW
   * - everything else
     - pass (bench, coverage, mutants, gatesim, equiv, rtl, drc, lvs, ir
       0.32%, routing, crossings, macros, power, sdc, exceptions)
     - pass

The test enables' repair took the slew misses from 229 pins to 13, and
setup inside the partition now passes at every corner. Hold on the port
inputs got worse at SS. The mean clock latency is 252.0 ps at SS and
156.1 ps at FF; the port queue entries' registers come last, up to 286.4
and 185.1 ps (port skew item: ``g_port[3].u_port.g_entry[2].data_q[3]``).
In sign-off's FF session the inputs' early budget counts from
``u_mmt.u_queue.g_column[0].g_row[7].word[15]_reg``, the register nearest
the FF mean, clocked at 142.5 ps early; the worst capturing register,
``g_port[1].u_port.g_entry[3].data_q[22]_reg``, is clocked at 197.3 ps late,
through ``clock_gate_group_1_2`` (60.6 ps, a 50 fF branch), then
``clock_gate_group_0_13`` (53.8 ps) and two delay buffers of the balance.
The flow's own extracted timing read this hold at -23.7 ps only: with SS
and FF loaded together, the constraints take the register nearest both
means as the reference, and that one sits later at FF than sign-off's.

The project's own checks on the same layout (`make -k
clock-targets-tlb_xbar area-targets-tlb_xbar`): skew 66.4 ps at SS and 55.1
ps at FF (limit 80), insertion 310.8 ps at SS from the clock source, the
parking SRAM's lead 39.5 ps at SS (27.5 ps at FF), hold buffers 6.80%, SLVT
8.09%, utilization 53.91%; both pass.
