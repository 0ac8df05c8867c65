Top clock taps
==============

Clock arrivals at the five partition taps, from the ``clk`` pin at the
southwest corner, on cts.odb with parasitics estimated from placement, the
partitions read through their placement-stage views. Arrivals are late, rising,
with the 5% derates of the constraints. The budgets are 360 ps from the pin to any
tap at SS and a spread of at most 20 ps across the taps at SS and FF.
The placement-stage views carry the partitions' planned tree, not a built
one, so these figures are estimates until the routed views are read.

.. list-table::
   :header-rows: 1

   * - Tap
     - SS (ps)
     - FF (ps)
   * - ``u_bank0``
     - 331.7
     - 236.4
   * - ``u_bank1``
     - 329.9
     - 234.6
   * - ``u_bank2``
     - 329.7
     - 234.5
   * - ``u_bank3``
     - 331.5
     - 236.4
   * - ``u_xbar``
     - 327.3
     - 231.9
   * - spread
     - 4.4
     - 4.5
   * - top's own registers in both clock domains, earliest / mean / latest
     - 152.4 / 526.3 / 567.7
     - 87.1 / 342.9 / 379.6

Every tap is within its budget and the spread within its limit.
