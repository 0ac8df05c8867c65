Bank sign-off, first whole run
==============================

``signoff run signoff/tlb_bank.toml --out build/signoff/tlb_bank -j 6`` on the
routed bank (``build/tlb_bank/final.odb`` and ``final.gds``) took 25 minutes.
The bank is tested where it stands, through the top's bench, as
``gurk_tlb_tb.dut.u_bank0`` to ``u_bank3``::

  SIGNOFF FAIL tlb_bank (not signed off): 22 passed; failed: routing, lvs, slack, clocks, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - slack
     - fail
     - setup -53.3 ps at SS (333 endpoints, TNS -6.0 ns), hold -11.0 ps at FF
       (86 endpoints); ``fill_data`` into the fill entry registers
   * - clocks
     - fail
     - port skew 45.9 ps against 45.5 ps, a fill entry register
   * - routing
     - fail
     - 7 short markers on M4 and 2 shorts, all ``clk`` over SRAM way 2
   * - lvs
     - fail
     - one short, VDD to VSS to ``clk``, the same route
   * - record
     - fail
     - no row in ``runs/signoff.csv`` yet
   * - mutants
     - open
     - 15 of 30 and 13 of 20 caught (bench, listed before this run)
   * - everything else
     - pass
     - bench (3.683 hits per cycle, latency 10), coverage 100% of lines and
       branches, gatesim, equiv, rtl, structure, crossings, electrical, sdc,
       constrained, exceptions, corners, parasitics, placement, macros,
       grid, power (38.7 mW), IR drop 0.34%, drc (37 of 182 windows, no
       marker beyond the stock rules)

Both timing misses and the port skew have one cause. The two fill entry
gates are enabled by ``fill_valid`` through an input buffer and one gate, and
a clock gate leads its registers by about 100 ps, which its enable's budget
loses. The gates are therefore clocked late, which puts their 340 registers
30 to 40 ps behind the mean; the hold padding on ``fill_data`` at FF then
leaves no setup slack at SS. The shorts come from the clock pin's position
over an SRAM, which the global router cannot reach (see the routing record).

Tree figures as sign-off counts them (mean of early and late arrival at each
register): latency 202.6 ps at SS, skew 69.0 ps, clock-pin slew 30.6 ps at
TT. The flow's own count, from the latest late arrival to the earliest early
one, gives 107.8 ps of skew at SS.

Each miss stands in ``signoff/pending``. Not run: ``--release``, a
``--record`` run, and the top's levels check on these views.
