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
