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

Second build
------------

The second build (registered fill channel, clock pin below the SRAM row,
registers held back behind the SRAM clocks, threshold swaps after
extraction) ran twice, with four cores. The first run (36 minutes) passed
every physical and timing check but one hold path at FF::

  fail hold/func/FF: -0.001289 ns (at least 0), scan_in[2] to u_engine.g_entry[0].entry[160]_reg/SI; 1 of 4448 endpoints miss

The flow's own extraction read that path at +2.5 ps. The swap stage now
keeps 6 ps of hold margin by moving the buffer nearest such an endpoint one
threshold slower where its setup slack allows (8 buffers), and the second
run, with ``--record``, took 39 minutes::

  PASS  slack        36 of 36 items passed, 1119 s
  PASS  clocks       10 of 10 items passed, 1216 s
  SIGNOFF FAIL tlb_bank (not signed off): 23 passed; failed: bench; open: coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Check
     - First build
     - Second build
   * - slack
     - setup -53.3 ps at SS, hold -11.0 ps at FF
     - pass: setup +9.3 ps, hold +0.1 ps
   * - clocks
     - port skew 45.9 ps (limit 45.5)
     - pass: port skew 16.2 ps, skew 52.5 ps, latency 179.1 ps at SS,
       clock-pin slew 29.6 ps at TT
   * - routing, lvs
     - clock shorted to VDD and VSS over SRAM way 2
     - pass, 0 router violations
   * - drc, grid, ir, power
     - pass
     - pass; IR drop 0.47%, 39.0 mW
   * - bench, coverage, gatesim, mutants
     - pass, pass, pass, open
     - the bench's new run test=overflow fails on the RTL and on both
       netlists (port 1 req_id 0x08a not answered within 2,000 cycles);
       coverage and mutants cannot run without it
   * - record
     - no row
     - 18 figures written to ``runs/signoff.csv``

The bench failure is in the RTL of the miss-merge table that the top's
bench reaches through the bank, not in the bank's layout: the same run
fails in RTL simulation. It stands in ``signoff/pending`` under the bench
row for every level, with the coverage and gatesim items that follow from
it. During this run that row still named the item ``test=overflow``, while
the run calls it ``run/test=overflow``, so sign-off counted the bench as a
fail.

Once the miss-merge readout took its waiting entries round robin, a run of
the bench and gatesim checks alone on the same layout passed every run on
the RTL and on both netlists (3.691 hits per cycle, latency 10), and the
bank's gatesim rows were taken out of the pending list::

  fail pending/synth/test=overflow: nothing fails under the pending row tlb_bank:gatesim:synth/test=overflow: remove the row
  fail pending/final/test=overflow: nothing fails under the pending row tlb_bank:gatesim:final/test=overflow: remove the row

Coverage and mutants were not rerun after that change.

Not run: ``--release``, the top's levels check on these views, and a flat
timing run of the top with this bank.

Third run, on the fixed RTL
---------------------------

With the round-robin readout in the RTL and the final twelve bench runs,
the whole run was repeated on the same layout (commit 5d1eeb0, four cores,
about 40 minutes). Every check that judges the design passed, and only the
record missed one figure that the earlier record run never wrote, because
its overflow run had failed::

  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  FAIL  record       19 of 20 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_walks_outstanding_max
  SIGNOFF FAIL tlb_bank (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A run with ``--record`` on the same layout and RTL then wrote all 19
figures (about 38 minutes, four cores) and passed::

  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank is signed off on this layout. Not run: ``--release``, and the
top's levels check, which needs a top layout.

Run on the frozen RTL
---------------------

The RTL was frozen at commit 4bf1c37 (two enables of the crossbar partition
changed, none of the bank's files) and the bench grew its victim rounds at
0fb18fc. ``signoff run signoff/tlb_bank.toml --out build/signoff/tlb_bank -j 4
--record`` on the same routed bank took about 45 minutes::

  SIGNOFF PASS tlb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the earlier run's except the bench's replacement steps
(14,656 against 5,440, the longer ``test=replace``), which ``--record`` wrote
into runs/signoff.csv. Mutants now catch 30 of 30 and 20 of 20 (control).
The bank's netlist, placement and clock-tree databases were also rebuilt
from the current files in a separate build folder and came out
byte-identical to the signed-off ones.

Rebuild with the SRAM tap search and the ECO stage
--------------------------------------------------

On 2026-12-24 the machine came with an empty build folder and the bank was rebuilt from the
committed files. Its tree stage now judges the SRAM clock taps together, with no tap weaker than
BUFx4 (commit b531153). Routed straight to finishing, that layout's whole run failed on hold alone:
-0.1 ps at FF, in both modes, on ``scan_in[2]`` into ``u_engine.g_entry[0].entry[160]_reg/SI``
(runs/tlb_bank-pin.rst). The bank then went through the ECO stage (commit 09e6484): its hold repair
left that endpoint, and the stage turned the SLVT hold buffer up its chain (``hold3449``) to LVT.
The ECO route ended with 0 markers. ``signoff run signoff/tlb_bank.toml --out build/signoff/tlb_bank
-j 4 --record`` on that layout, 30 minutes::

  SIGNOFF PASS tlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run (report.json), against the earlier signed-off layout
   :header-rows: 1

   * - Figure
     - This layout
     - Earlier
   * - setup slack, worst of corners and modes
     - +4.4 ps (func, SS)
     - +9.3 ps
   * - hold slack, worst
     - +1.1 ps (FF, both modes)
     - +0.1 ps
   * - clock latency, skew, port skew (sign-off's count)
     - 179.2 ps, 51.0 ps, 16.0 ps
     - 179 ps, 52.5 ps, 16.2 ps
   * - static IR drop
     - 0.40%
     - 0.47%
   * - DRC
     - 0 beyond the stock markers
     - pass

The own checks on the same layout (``make clock-targets-tlb_bank area-targets-tlb_bank``): the SRAMs
lead their drivers by 31.3 to 42.9 ps at SS (way 0 40.8 ps; 52.0 ps before) and 19.5 to 37.3 ps
at FF, insertion 179.0 to 234.4 ps at SS, hold buffers 7.71% of cell area, SLVT 2.92% of cells,
utilization 51.73% as sized, 53.02% final.
