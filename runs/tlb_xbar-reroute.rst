Crossbar partition: an ECO stage that routes every net again
============================================================

The crossbar partition's ECO stage on its one-tree layout (runs/tlb_xbar-tree.rst, commit
2080aeb) freed 30,614 nets beside its 195 changed cells, and its incremental detailed route held
at 4,284 markers from its eighth pass to its sixteenth, after one DRT-1231 stop; its routing
stage had routed every net from the global guides to 0 markers in nine passes. The same run's
sign-off read 27 pins over the slew limit and left the port inputs' hold at FF at -18.4 ps on
1,639 endpoints. This record covers the ECO stage of commit 4b2ccdf (flow/eco.tcl), run on the
same routed database (the routing stage of commit b531153, unchanged) in a separate checkout and
build folder, and its sign-off.

What changed, and why
---------------------

- Routing. The partition's ECO now destroys every signal net's wires, the clock tree's too, and
  routes the whole layout again from a new global route with the routing stage's layers, reserves
  and 30 congestion rounds; overflow stops the stage as in the routing stage. The bank keeps its
  incremental route, which converges on its few changes.
- Slew. Sign-off's misses on the ECO layout were at most 11% over the 320 ps limit: 100 um data
  wires of the fill channel's output registers (a ``BUFx16f`` driving two registers 100 um apart,
  118 ps of wire) and the gate copies' test-enable nets (46 pins on one net). The ECO's slew repair
  works on placement estimates for changed nets, so it now keeps 20% of margin instead of 10%.
- Port input hold. The inputs' budgets leave a window: at least about 48 ps of path at FF for
  hold (the -20 ps early budget, 8 ps of uncertainty, the hold time and the derate on both clock
  paths), at most about 157 ps at SS for setup, less where a port register sits off the mean. A
  buffer's delay at SS over its delay at FF is 1.67 in SLVT, 1.76 in LVT and 1.90 in RVT (BUFx2,
  10 ps input slew, 2.9 fF, read from the kit's Liberty tables), so a chain that finds its hold in
  SLVT takes about 12% less of the setup window. The ECO now turns every buffer between a data
  input and its registers to SLVT (3,089 of 3,900 were LVT or RVT) and lets hold repair insert
  SLVT buffers only; the endpoints that the repair leaves get an SLVT ``BUFx2`` where 26 ps of
  setup slack remain (an LVT one needed 30).

The stage (build log of the separate checkout, started 14:07, eight threads beside the top's
routing)::

  Register clock latency after 34 delay buffers taken back and 0 added; SS 192.4 to 225.1 ps,
    mean 210.2 ps; FF 115.0 to 142.7 ps, mean 128.9 ps, 11734 registers
  Port input buffers to SLVT: 3089 of 3900
  After repair, placement estimate on the changed nets
    SS  setup WNS    -54.7 TNS    -1946.8   hold WNS      0.0 TNS        0.0
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -18.2 TNS     -639.1
  New cells: 2350
  Nets routed again: all 60641
  Detailed route violations: 0
  Nets with pins and no wire after the detailed route: 0
  Antenna violations after detailed route: 0

The previous ECO read hold at FF -19.2 ps with TNS -8,562.5 ps at the same point. 32 endpoints
left by the repair got an SLVT buffer, 168 had under 26 ps of setup slack (164 of them had an
SLVT buffer up their chain turned to LVT). The detailed route's markers by pass: 32,648, 8,856,
7,618, 680, 145, 99, 35, 22, 22, 0 (56 minutes, 26.0 GB; the routing stage's own route went
32,407 to 0 in nine passes). The stage took 71 minutes.

After finishing, on the extracted layout (build/tlb_xbar/swap_report.txt of each run)::

                              ECO of commit 2080aeb        ECO of commit 4b2ccdf
  before threshold swaps      SS setup -32.3, TNS -3,594.8  SS setup -35.0, TNS -3,349.0
                              FF hold  -26.1, TNS -21,240.7 FF hold  -23.2, TNS -4,356.1
  after threshold swaps       SS setup  -6.2, TNS -20.2     SS setup -16.8, TNS -109.3
                              FF hold  -23.7, TNS -19,172.0 FF hold  -17.7, TNS -2,891.1
  SLVT share                  5.65% of 59,800 cells         13.69% of 61,955 cells

Whole sign-off
--------------

``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 4 --record`` in the separate
checkout (commit 4b2ccdf, started 15:25, 47 minutes beside the top's routing). That checkout has
no copy of the locked limits beside it, so its lock check was not applicable (it passes in the
main checkout, where the verdict counts one more passed check); its figures went to
runs/signoff.csv and are copied here::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_fill.g_out[0].data_q[142]_reg/D 0.454 ns (at most 0.32)
        fail slew/func/FF: 17 pins over; worst u_fill.g_out[0].data_q[142]_reg/D 0.427 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed
        fail setup/func/SS: -0.027392 ns, bank_result_data[143] to result_q[143]_reg/D; 168 of 24156 endpoints miss, by 0.835 ns in all
        fail hold/func/TT: -0.002603 ns, g_response[3].u_response.rsp_q[9]_reg/QN to g_response[1].u_response.g_buffer[0].data_q[44]_reg/SI; 1 endpoint
        fail hold/func/FF: -0.012598 ns, bank_fill_credit[2] to u_fill.credit_q[2]_reg/D; 238 of 24156 endpoints miss, by 0.4714 ns in all
  PASS  routing (0 router violations), drc, lvs, clocks, power, ir and the rest
  SIGNOFF FAIL tlb_xbar (not signed off): 25 passed; failed: electrical; open: slack

Against the recorded run on the ECO layout of commit 2080aeb:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO of 2080aeb
     - ECO of 4b2ccdf
   * - Router markers after the ECO's detailed route
     - 4,284
     - 0
   * - Setup at SS
     - -15.3 ps, 25 endpoints, 0.142 ns in all
     - -27.4 ps, 168 endpoints, 0.835 ns in all
   * - Hold at FF
     - -18.4 ps, 1,639 endpoints, 8.556 ns in all
     - -12.6 ps, 238 endpoints, 0.471 ns in all
   * - Hold at TT
     - -6.8 ps, 33 endpoints
     - -2.6 ps, 1 endpoint (a scan input)
   * - Slew over the limit at SS
     - 27 pins, worst 355 ps
     - 3 pins, worst 454 ps
   * - Cell area, power
     - 9,412.0 um2, 19.91 mW
     - 9,573.5 um2, 20.18 mW
   * - Port skew at SS, clock skew, latency at SS
     - 22.2 ps, 35.6 ps, 212.1 ps
     - 23.6 ps, 41.8 ps, 211.2 ps

Hold at FF is a seventeenth of what it was in total; setup at SS is worse. The worst setup
path now runs from ``bank_result_data[143]`` through six SLVT buffers (153 ps at SS) into
``result_q[143]``, whose free-running leaf puts it 44 ps before the reference register at SS
with the derate (about 24 ps without). The result and port queue registers that sit early at
SS sit late at FF relative to the mean (the worst hold path's capture register is 32 ps after
its reference at FF with the derate): their branches carry more wire delay than the average,
whose ratio between corners is near 1, while the mean's is 1.6. The window that the inputs'
budgets leave them is then smaller than any buffer chain can fill at both corners. The worst
hold endpoint, ``bank_fill_credit[2]`` into the fill channel's credit register, has no hold
buffer: its input buffer was turned back to RVT by the threshold swaps' hold margin step (it
heads that step's list), and the ECO's hold pass left it for lack of setup slack.

The slew misses are one net again: the fill channel's output registers of bit 142, at the west
edge, fed over about 100 um from the input register; at FF, 15 ``A1`` pins of one net reach
321 to 328 ps.
