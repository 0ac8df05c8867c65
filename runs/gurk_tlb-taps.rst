Top clock taps
==============

Clock arrivals at the five partition taps, from the ``clk`` pin at the
southwest corner, on final.odb with parasitics extracted (final.spef), the
partitions read through their routed views. Arrivals are late, rising,
with the 5% derates of the constraints. The budgets are 360 ps from the pin to any
tap at SS and a spread of at most 20 ps across the taps at SS and FF.

.. list-table::
   :header-rows: 1

   * - Tap
     - SS (ps)
     - FF (ps)
   * - ``u_bank0``
     - 305.8
     - 219.8
   * - ``u_bank1``
     - 305.3
     - 219.4
   * - ``u_bank2``
     - 314.4
     - 217.8
   * - ``u_bank3``
     - 314.9
     - 218.5
   * - ``u_xbar``
     - 301.5
     - 215.8
   * - spread
     - 13.4
     - 4.0
   * - top's own registers in both clock domains, earliest / mean / latest
     - 141.7 / 471.5 / 551.3
     - 82.5 / 309.6 / 394.3

Every tap is within its budget and the spread within its limit.
