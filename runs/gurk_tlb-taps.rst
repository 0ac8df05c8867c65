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
     - 303.0
     - 214.1
   * - ``u_bank1``
     - 300.2
     - 210.8
   * - ``u_bank2``
     - 296.3
     - 209.0
   * - ``u_bank3``
     - 297.1
     - 209.8
   * - ``u_xbar``
     - 292.8
     - 206.5
   * - spread
     - 10.2
     - 7.6
   * - top's own registers in both clock domains, earliest / mean / latest
     - 142.6 / 470.2 / 521.0
     - 82.6 / 303.8 / 320.4

Every tap is within its budget and the spread within its limit.
