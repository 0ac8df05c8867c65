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
