Runs
====

One row per run that decided something. WNS and TNS are setup at SS; hold is the worst hold
slack at FF; overflow is the global router's; DRC counts the router's markers.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``tlb_bank``
     - first floorplan, square-top rule, 108.2 x 150.1 um
     - global route
     - n/a
     - n/a
     - not run
     - 11 (M3 mouths of the SRAM channels)
     - not run
     - n/a
     - tlb_bank-place.rst
   * - ``tlb_bank``
     - outline from the SRAM channels, 122.5 x 132.8 um
     - placement, global route
     - +30.4 placed, -32.3 routed
     - 0 placed, -436 routed
     - not run
     - 11
     - not run
     - 1,373 (cells and taps)
     - tlb_bank-place.rst
   * - ``tlb_bank``
     - scan stitching, clock tree with the SRAM clocks hung early
     - clock tree
     - -1.1
     - -1.1
     - -14.1 (FF)
     - not run
     - not run
     - 1,412
     - not yet recorded (chains in tlb_bank-scan.rst)
   * - ``tlb_xbar``
     - 32 table entries
     - placement, global route
     - -0.2 placed, -32.2 routed
     - -0.2 placed, -7,224 routed
     - not run
     - 0
     - not run
     - 9,389 (cells and taps)
     - tlb_xbar-place.rst
