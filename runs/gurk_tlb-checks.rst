Own target checks of the top
============================

The targets that the sign-off command does not measure were checked on the
latest databases: the top's clock-tree database (it has no routed one yet),
the routed bank and the crossbar partition's clock-tree database. All of
them rest on placement-stage views or estimated parasitics somewhere, so
they are estimates. Flat timing is in its own record (Flat timing, first
estimate).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - tap budget, ``make top-taps``
     - 327.3 to 331.7 ps at SS (363.8 to 368.2 before the branch's buffer moved)
     - 360 ps
     - pass (failed before)
   * - tap spread, ``make top-taps``
     - 4.4 ps at SS, 4.5 ps at FF
     - 20 ps
     - pass
   * - tap spread, flat (``clock_targets.tcl``)
     - 2.2 ps at SS, 2.0 ps at FF
     - 20 ps
     - pass
   * - insertion delay, flat
     - 784.1 ps at SS (``u_xbar``), 546.1 ps at FF
     - 595 ps
     - fail
   * - skew within a partition, flat
     - bank 57.0 ps, crossbar partition 192.4 ps at SS
     - 80 ps
     - fail (crossbar partition)
   * - port registers of neighbouring partitions, flat
     - 119.3 ps at SS, 83.3 ps at FF (``u_bank0`` and ``u_xbar``)
     - 100 ps
     - fail at SS
   * - hold buffers, ``area_targets.tcl``
     - 9.70% of the top's own cell area (4,358 cells), 7.69% over the block;
       11.10% (fail) before the branch's buffer moved
     - under 10%
     - pass
   * - SLVT, ``area_targets.tcl``
     - 0.66% of the top's cells; 1.83% over the block
     - 32%
     - pass
   * - utilization of the top
     - 49.71% (cells, taps and partitions over the core)
     - none for the top
     - recorded

The tap report missed its budget while the top's own branch hung on the
second trunk net with its buffer beside the root (``runs/gurk_tlb-cts.rst``);
the flat figures are from that clock tree too. The flat misses come from the crossbar partition's tree, which takes 362 ps
from its tap to its latest register at SS, where the plan gives 200 ps. The
hold-buffer share of the top comes mostly from shift paths between
registers of different clock groups.

Each check was seen to fail. The tap report was run on a copy of the
clock-tree database with two buffers planted ahead of ``u_bank3``'s clock
pin::

  FAIL u_bank3: tap at 477.9 ps at SS, the budget is 360 ps
  FIGURE tap_spread_ps_ss 114.1
  FAIL taps spread over 114.1 ps at SS, the limit is 20 ps
  FIGURE tap_spread_ps_ff 65.8
  FAIL taps spread over 65.8 ps at FF, the limit is 20 ps
  TAPS FAIL (7)

and, without a clock-tree database, it stops with ``FAIL gurk_tlb: no
database with a clock tree``. ``clock_targets.tcl`` and ``flat_timing.tcl``
failed on the design itself, as the table shows, and ``area_targets.tcl`` on
the earlier clock tree (11.10%); on the bank's planted faults they fail
through ``make checks-selftest``.

Not run: the checks on a routed top and on a routed crossbar partition, and
the scan shift simulation of the top's chains.

Own checks on the routed levels
===============================

``make -k checks`` (checks of commit 2eedb1a) on the routed bank, the
crossbar partition routed on its balanced tree (commit 618fbea) and the top
after its ECO stage (record commit 0a009b6); flat timing and the flat clock
figures are in the flat timing record (Flat timing on the routed levels).
The checks now take each level's latest stage by stage: by date they had
taken the bank's clock-tree database, which a rerun of its unchanged
clock-tree stage had written after the routed one.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - scan shift, ``scan_shift.py``
     - bank 8 chains (1,876 flops), crossbar partition 20 (11,734), top 61
       chains through both partitions (24,017 flops), on sign-off's final
       netlists
     - every chain
     - pass
   * - skew within a partition, own netlist
     - bank 57.0 ps SS / 50.3 ps FF, crossbar partition 60.7 / 50.8 ps
     - 80 ps
     - pass
   * - SRAM clock ahead of its driving registers, SS
     - bank 33.2 to 52.0 ps (way 0 over), crossbar partition 39.6 ps
     - 30 to 50 ps
     - fail (bank way 0)
   * - hold buffers, ``area_targets.tcl``
     - bank 7.38%, crossbar partition 7.95%, top 11.65% of its own cell
       area (5,571 cells), 8.44% over the block
     - under 10%
     - fail (top)
   * - SLVT share of cells
     - bank 2.97%, crossbar partition 5.32%, top 0.87%, block 3.79%
     - at most 32%
     - pass
   * - utilization
     - bank 52.98%, crossbar partition 54.78%, top 49.83%
     - 52% and 46%, 2 below to 8 above
     - fail (crossbar partition)

The top's hold buffers rose from 2,687 cells (6.18%) at its clock tree to
5,571 (11.65%) after its routing and ECO stages, which repair hold on
global-route and on extracted parasitics; which paths took the added
buffers has not been read.

Checks on the rebuild with default-rule taps
============================================

``make top-taps`` and ``make -k checks`` on the top of
runs/gurk_tlb-route.rst (last section) with the bank of 5d1eeb0 and the
crossbar partition of d2cbf92 and 8888dcc, in a checkout of commit 2c84251
with a build folder of its own. Make exits 2: the checks below that fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Limit
     - Result
   * - scan shift
     - bank 8 chains (1,876 flops), crossbar partition 20 (11,734), top 61
       through both partitions (24,017)
     - every chain
     - pass
   * - skew within a partition, SS / FF
     - bank 57.0 / 50.3 ps, crossbar partition 66.4 / 55.1 ps
     - 80 ps
     - pass
   * - SRAM clock ahead of its driving registers, SS
     - bank 33.2 to 52.0 ps (way 0 over), crossbar partition 39.5 ps
     - 30 to 50 ps
     - fail (bank way 0)
   * - hold buffers
     - bank 7.38%, crossbar partition 6.80%, top 11.61% of its own cell
       area (5,640 cells), 7.88% over the block
     - under 10%
     - fail (top)
   * - SLVT share of cells
     - bank 2.97%, crossbar partition 8.09%, top 1.49%, block 5.20%
     - at most 32%
     - pass
   * - utilization
     - bank 52.98%, crossbar partition 53.91%, top 49.85%
     - 52% and 46%, 2 below to 8 above
     - pass

The top's hold buffers went from 3,282 cells (7.40%) at its clock tree to
5,640 (11.61%) after routing and the ECO stage; which paths took them has
not been read.

Top rebuilt with the west clock branch (commit 114e3b0)
-------------------------------------------------------

`make -k checks` and `make ir-partitions` on the top rebuilt from commit
114e3b0, on the crossbar partition after its ECO stage.

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Limit
     - Result
   * - scan shift
     - bank 8 chains, crossbar partition 20, top 61 (24,017 flops)
     - every chain
     - pass
   * - hold buffers, share of cell area
     - bank 7.38%, crossbar partition 7.62%, top 9.19% (4,342 cells), block 7.83%
     - under 10%
     - pass
   * - SLVT share of cells
     - bank 2.97%, crossbar partition 8.33%, top 1.56%, block 5.39%
     - at most 32%
     - pass
   * - utilization
     - bank 52.98%, crossbar partition 54.31%, top 49.80%
     - 52% and 46%, 2 below to 8 above
     - crossbar partition fails
   * - skew within a partition, SRAM lead
     - bank 57.0 ps, SRAM way 0 52.0 ps ahead; crossbar partition 50.9 ps, 46.2 ps
     - 80 ps; 30 to 50 ps
     - bank SRAM lead fails
   * - static IR drop, partitions' current on their pins
     - VDD 1.42%, VSS 2.21% (15.46 mV at
       ``clkbuf_0_u_fill.input_clk_copy_2``, at the west edge)
     - 2%
     - VSS fails

The IR check's lines::

  VDD worst drop 9.94 mV, 1.42% of 0.70 V, at clkbuf_0_u_fill.input_clk_copy_2 VDD at (4.7520, 141.2100)
  VSS worst drop 15.46 mV, 2.21% of 0.70 V, at clkbuf_0_u_fill.input_clk_copy_2 VSS at (4.7520, 140.9400)
  FAIL 1 of 2 nets over 2.0%

The worst node sits in the strip between the west edge and the first bump
column (x = 55.5 um), which is fed only sideways. The check was seen to
fail on a power table cut off mid-line (tests/cases/ir_partitions_bad_power.tsv)
and on a partition with no power given.
