Bank: clock pin at the outline's centre, and the SRAM clock taps
=================================================================

The specification puts the bank's clock tap at its outline's centre; the bank's pin stands on the
centre line 23 um below it (x 59.388 um, y 44.508 um, outline centre 61.236, 67.500 um), under
the SRAM row, because the centre lies over SRAM way 2. The signed-off bank also had SRAM way 0
leading its driving registers by 52.0 ps at SS, against a window of 30 to 50 ps. Both were tried
on 2026-12-24, the pin in a separate checkout and build folder, with the partitions' clock tree
scripts of this session (flow/cts.tcl split by level; the bank's tree unchanged).

SRAM clock taps
---------------

The SRAM clock taps are sized one at a time, each to bring its own SRAM nearest 45 ps ahead of
its drivers. Three forms were built:

.. list-table:: SRAM clocks ahead of their drivers' mean (ps, SS)
   :header-rows: 1

   * - Taps
     - Pin
     - Placement estimate (tree stage)
     - Routed, own clock check on sign-off's extraction
   * - BUFx16f to BUFx4, one round, each tap judged by its own SRAM (signed-off bank)
     - below the SRAM row
     - 49.4, 41.6, 45.7, 43.2, 36.1
     - 52.0 at most (runs/tlb_bank-finish.rst)
   * - down to BUFx2, one round, each tap judged by its own SRAM (commit cd84168)
     - centre
     - 21.6, 25.7, 25.2, 34.8, 45.0
     - stopped during routing
   * - down to BUFx2, every SRAM judged together, up to three rounds (commit 3125946)
     - centre
     - 38.2, 38.7, 43.2, 41.4, 32.0
     - 29.8, 28.4, 24.3, 22.3, 8.6 (fail)
   * - BUFx16f to BUFx4, every SRAM judged together, up to three rounds (commit b531153)
     - below the SRAM row
     - 44.7, 45.5, 44.0, 46.1, 39.8 (search figures)
     - 40.8, 41.2, 39.6, 42.5, 31.3 (pass); FF 19.5 to 37.0
   * - the same
     - centre
     - 44.7, 45.4, 49.0, 45.7, 43.5 (search figures)
     - 36.3, 36.9, 42.2, 40.3, 34.0 (pass); FF 22.3 to 37.9, and two driving registers of ways 0 and
       1 clocked 1.6 and 1.0 ps before their SRAM at FF (fail)

Order: ways 0 to 3, then the tag SRAM. The routed figures come from ``make clock-targets-tlb_bank``
on each layout, after its sign-off run had written its parasitics.

Judged alone, a tap's size and source also move the other SRAMs through the spine's load, and with
the weak sizes the single round drifted. With BUFx3 and BUFx2 allowed, two taps went to BUFx2 on
the SRAM root itself, and the routed SRAM clocks came 10 to 23 ps later against their drivers
than the estimate. The taps are back at BUFx4 and stronger, and the search judges every SRAM
together (commit b531153).

Pin at the centre
-----------------

1. A short pin (0.3 um) on M5 at the centre, on the track midway between two strap pairs. The
   global router left 15 grid cells overflowed on the clock net alone (12 on M4, 4 on M5): it ran
   the net east along M4 over SRAM way 2, where M4 is blocked, to the channel beyond it, instead
   of down the free M5 track (the clock may use M4 and M5 only). Stopped there.
2. The pin as an M5 strip from the centre straight down that track to two rows below the SRAM
   row's halo, where the tree's root stands (x 59.388 um, y 44.508 to 67.500 um). The bank routed
   with no overflow and its own tree took the strip's south end. The top's tap would land at the
   strip's north end (flow/cts_top.tcl takes the pin's point nearest the instance's centre).
   Routed with the taps of commit b531153, its SRAM leads pass at SS but the FF check fails, as in
   the table above.

Both layouts of commit b531153 also went through the sign-off command (runs stopped once the
slack check had reported, before DRC and the function checks):

- pin below the SRAM row: slack failed on hold alone, -0.1 ps (-0.000118 ns) at FF in both
  modes on ``scan_in[2]`` into ``u_engine.g_entry[0].entry[160]_reg/SI`` (2 of 4,448 endpoints);
  setup passed.
- pin strip at the centre: setup -14.9 ps at SS, ``fill_data[109]`` into
  ``u_engine.channel_data[109]_reg`` (150 endpoints, 839 ps in all), and hold -2.8 ps at FF
  (9 endpoints).

The bank keeps its pin below the SRAM row: the strip's layout missed setup by 14.9 ps where the
other met it, one of the own clock checks fails on it at FF, and the top would need its tree and
grid rebuilt around the new tap. The pin stays an open item of the specification. The 0.1 ps hold
miss of the kept layout went to the ECO stage that the bank now has (commit 09e6484).
