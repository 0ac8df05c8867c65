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
