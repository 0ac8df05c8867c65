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
     - 314.3
     - 224.8
   * - ``u_bank1``
     - 314.0
     - 224.5
   * - ``u_bank2``
     - 322.6
     - 225.0
   * - ``u_bank3``
     - 321.0
     - 222.7
   * - ``u_xbar``
     - 302.5
     - 214.6
   * - spread
     - 20.2
     - 10.3
   * - top's own registers in both clock domains, earliest / mean / latest
     - 144.6 / 463.5 / 504.2
     - 83.6 / 296.6 / 313.2

The check failed: 1 of its limits are missed.
