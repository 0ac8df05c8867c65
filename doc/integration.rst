Integration notes
=================

These notes are for the team that places the Gurk-TLB in the chip. The block is one instance of
``gurk_tlb``, a square of about 364 um, with two hardened partitions inside. The ports and their
behaviour are specified in doc/interface.rst.

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS of the assembled top
     - build/handoff/gurk_tlb.gds
   * - LEF of each partition and of the top
     - build/handoff/tlb_bank.lef, tlb_xbar.lef, gurk_tlb.lef
   * - Liberty of each partition, one file per corner
     - build/handoff/tlb_bank_{SS,FF,TT}.lib, tlb_xbar_{SS,FF,TT}.lib
   * - Netlists
     - build/handoff/\*.v
   * - Parasitics
     - build/handoff/\*.spef
   * - Constraints, by mode
     - flow/sdc/\*.sdc
   * - H-tree script and its tap-arrival report
     - flow/cts_top.tcl, build/gurk_tlb/reports/taps.rpt
   * - Partition budgets
     - flow/budgets.rst

Clocks
------

``clk`` enters at the southwest corner of the block, where the GPU's clock spine ends, and
``clk_reg`` on the west edge. Every port budget counts from the mean clock arrival at the block's
own port registers, which is the insertion delay of the block's tree (at most 595 ps from the
``clk`` pin). The clusters' and the walker's clocks must therefore arrive at their flops at that
same time, so the chip's tree must give the cluster and walker branches the block's insertion
delay. With the clusters clocked at the ``clk`` pin's time instead, the cluster outputs would lose
the whole insertion delay from their 500 ps budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``cluster_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``walker_*``
     - ``clk``
     - 320 ps
     - 320 ps
   * - ``reg_*``
     - ``clk_reg``
     - 2 ns
     - 2 ns

Resets and the walker
---------------------

``rst_n`` and ``rst_reg_n`` may be asserted at any time, asynchronously. The block synchronizes
their release. The page walker must discard every walk it has taken and every fill it has not
handed over when ``rst_n`` is asserted, because a fill carries only ``ctx`` and ``block`` and an old
fill would answer a new walk of the same block. The clusters must drop their outstanding requests
on ``rst_n``, since the block answers none of them.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. Scan shift runs both clocks at
100 MHz with both at 1. There are 61 chains, with their ports on the west edge.
