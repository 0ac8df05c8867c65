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
     - 305.7
     - 217.2
   * - ``u_bank1``
     - 311.6
     - 223.2
   * - ``u_bank2``
     - 320.2
     - 223.1
   * - ``u_bank3``
     - 318.5
     - 220.8
   * - ``u_xbar``
     - 307.3
     - 218.6
   * - spread
     - 14.5
     - 6.0
   * - top's own registers in both clock domains, earliest / mean / latest
     - 144.8 / 465.3 / 499.0
     - 83.9 / 298.4 / 312.8

Every tap is within its budget and the spread within its limit.
