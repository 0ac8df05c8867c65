Bank routing
============

``flow/route.tcl`` routes the bank on M2 to M5 (M1 for pin access only):
a global route, repair on its parasitics, an antenna check and the detailed
route. Signals may use M2 to M5 and the clock tree M4 and M5, the layers
that its wire estimate assumed.

Layer adjustments
-----------------

The placed global route showed low usage on every layer (M2 25%, M3 28%, M4
18%, M5 11%) and all of its overflow at the SRAMs' pin edges and in the
channels between them, where M2 and M4 are blocked by the SRAMs. The reserve
is therefore moderate: 0.3 on M2, which also carries the cells' pins and the
followpins, 0.2 on M3 and M4, and 0.15 on M5, which is used least. After
thirty rounds of rip-up the congestion report is left with one net::

  M4              243195         39654           16.31%             1 /  0 / 11
  M5              254761         22365            8.78%             0 /  1 /  1
  [WARNING FLW-0131] 12 congested grid cells only on clk, whose port pin lies over an SRAM

The clock pin sits at the outline's centre, over SRAM way 2. The global
router counts an SRAM as blocking every layer, M5 too: its resource table
falls by the SRAMs' 43% of the core on M2 to M5 alike, with the grid's
straps removed as well, and no route of the first run crossed an SRAM on M5.
So the pin cannot be reached in its grid, whatever the buffers below it.
The stage stops on any other overflow, and lets this one through to the
detailed router, which reaches the pin on M5. The pin belongs below the SRAM
row, at the centre's x, or the SRAM row needs a gap at the centre.

Incremental routing and repair
------------------------------

Repair on global-route parasitics reroutes each changed net at once. With
the first route's thirty rounds of rip-up on every incremental pass (the
pinned ``clk`` overflow never clears), repair_design had not finished one
pass in eight minutes; with two rounds it takes seconds. Setup repair keeps
the tree stage's hold buffers (``-skip_buffer_removal``), after it had taken
106 of them out once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, SS
     - Hold WNS / TNS, FF
   * - tree stage, placement parasitics
     - -28.9 ps / -2.24 ns
     - -14.6 ps / -1.19 ns
   * - global route
     - -128.2 ps / -2.61 ns
     - -30.4 ps / -5.70 ns
   * - global route after repair
     - -32.2 ps / -2.59 ns
     - -23.3 ps / -2.64 ns

The global route is 100 ps worse than the placement's estimate on the paths
that cross the SRAM row: the fill entry registers to ``compare_pbase`` and
``capture_word`` (eight levels of OR after the tag compare, then a NOR2x1 and
an AO22x1 into 19 fF of wire around the SRAMs, at 200 to 250 ps of slew).
The entry registers are also clocked late on purpose (see the clock-tree
record). Hold at FF stays open where input ports meet those late registers:
the repair reports ``RSZ-0064 Unable to repair all hold checks within
margin`` because the setup side of the same paths has no slack to give.

Detailed route
--------------

The first detailed route ran with forty iterations::

  [INFO DRT-0199]   Number of violations = 3521.
  [INFO DRT-0199]   Number of violations = 606.
  [INFO DRT-0199]   Number of violations = 483.
  [INFO DRT-0199]   Number of violations = 34.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 5.

and then held 5 to 10 violations for eight more iterations, at about 7 GB.
It was stopped there; the stage now ends after twelve iterations and writes
the markers every four, so that the last ones can be found and fixed.

Clock pin below the SRAM row
----------------------------

The clock pin now stands on M5 at the centre's x, two rows below the SRAM
row's keep-out (59.4, 44.5 um), in the logic band, and the root buffers sit
beside it. The global route of this build left no congested cell on any
net, so the exception that let the clock pin's overflow through to the
detailed router is gone: any congestion now stops the stage. That check
first stopped the run on a congestion report of the last build, which the
router leaves in place when it writes none::

  [ERROR FLW-0130] global route left 12 congested grid cells on 1 nets, see build/tlb_bank/route_congestion.rpt

The stage deletes its reports before each global route now.

::

  M2              231300         50503           21.83%             0 /  0 /  0
  M5              259285         26351           10.16%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 3820.
  [INFO DRT-0199]   Number of violations = 634.
  [INFO DRT-0199]   Number of violations = 487.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last build
     - This build
   * - setup WNS / TNS at SS, global route
     - -128.2 ps / -2.61 ns
     - -55.0 ps / -1.60 ns
   * - the same after repair
     - -32.2 ps / -2.59 ns
     - +3.2 ps / 0
   * - hold WNS at FF after repair
     - -23.3 ps
     - +2.7 ps
   * - overflow
     - 12 cells on ``clk``
     - 0
   * - detailed-route violations
     - 5 after twelve iterations
     - 0 after four
   * - antenna violations
     - 0
     - 0
   * - run time, peak memory (4 threads)
     - 49 min, 7.9 GB
     - 31 min, 7.4 GB
