Bank finishing and views
========================

``flow/finish.tcl`` fills every row, connects the supplies, writes
``final.odb``, ``final.def`` and ``final.v``, and then extracts parasitics with
the kit's rules into ``final.spef``. ``flow/gds.py`` streams the DEF with the
platform's technology and layer map, swaps each cell's LEF view for the kit's
layout and keeps the cells as instances; the SRAMs have no layout in the kit
and stay empty cells. ``flow/views.tcl`` writes the timing model of one corner
in each session (SS, FF, TT) with the clock port driven ideally, and the
abstract LEF in the SS session.

.. image:: tlb_bank-route.png

The routed bank of the second build (below): M2 (blue) to M5 (red) and the
SRAMs' empty outlines. The clock pin's M4 jog over SRAM way 2 of the first
build is gone.

Fill
----

The first fill run stopped at once::

  [ERROR DPL-0050] No fillers found for RVTN.

Repair had used RVT and SLVT cells, and the placer matches each gap's
threshold implant, so every flavour's fillers are offered now. Every site is
covered::

  Row sites 568704, sites under cells 568704

Results
-------

From ``build/tlb_bank/final_report.txt`` and a timing session on
``final.spef``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS, SS, extracted
     - -60.5 ps / -8.05 ns
   * - hold WNS / TNS, FF, extracted
     - -20.8 ps / -0.12 ns
   * - insertion delay, SS
     - 270.9 ps from the source, 228.7 ps from the pin
   * - skew, SS / FF
     - 107.8 / 74.8 ps
   * - SRAM clock lead on its drivers, SS
     - 13.7 to 31.0 ps
   * - hold buffers
     - 1,788 cells, 8.87% of the standard-cell area
   * - SLVT
     - 555 of 10,715 cells (5.18%)
   * - utilization (cells, taps and SRAMs over the core)
     - 53.6%
   * - detailed-route violations
     - 5 (the clock pin's route over SRAM way 2)
   * - run time and peak memory
     - route 49 min, 7.9 GB; finish 64 s, 1.3 GB; GDS 8 s; views 25 s each

The tree stage's figures (insertion 215 ps from the pin, skew 99 ps) grew
on the routed parasitics, mostly in the SRAM taps and at the clock pin, where
the global router's detour over the SRAM reached the extraction.

The first sign-off run stopped in every netlist check::

  ERROR: Cannot add cell `\clock_gate_feed' because a signal with the same name was already created

The tree stage named its root buffers after the nets that they drive. The
four buffers were renamed in the finished database (the wiring is the same),
and the stage now gives them a ``_buffer`` suffix; the next rebuild takes
the names from there.

Not checked: the GDS against the kit's DRC deck outside sign-off, and the
views against the flat layout (no flat timing was run).

Second build
------------

On the extracted parasitics one path missed setup at SS: a fill entry
register into ``wd_in`` of SRAM way 0, whose clock came out 52 ps ahead of
its drivers, so the SRAM's 50 ps setup took the rest::

  u_engine.g_entry[0].entry[9]_reg/CLK ... g_way[0].u_way_sram.u_macro/wd_in[53]
  -6.7   slack (VIOLATED)

A new stage, ``flow/swap.tcl``, reads the filled database and the extracted
parasitics and swaps each cell on a failing path to the SLVT master of its
size, which has the same footprint, so the wires and the parasitics stay as
they are. Cells whose output has less than 15 ps of hold slack are left
alone. It writes the final database::

  [INFO FLW-0150] round 1: 3 endpoints miss setup, 13 cells swapped to SLVT
  [INFO FLW-0150] round 2: 1 endpoints miss setup, 0 cells swapped to SLVT

The one path left is ``fill_data[96]`` into its channel register, through
hold buffers that the guard keeps (-0.2 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Last build
     - This build
   * - setup WNS / TNS, SS, extracted
     - -60.5 ps / -8.05 ns
     - -6.7 ps / -8.0 ps, -0.2 ps after the swaps
   * - hold WNS / TNS, FF, extracted
     - -20.8 ps / -0.12 ns
     - +0.1 ps / 0
   * - SRAM clock lead on its drivers, SS
     - 13.7 to 31.0 ps
     - 33.2 (tag) to 52.0 ps (way 0)
   * - SRAM clock lead, FF
     - 8.9 to 16.1 ps
     - 21.1 to 40.1 ps
   * - hold buffers
     - 8.87% of the standard-cell area
     - 1,532 cells, 7.38%
   * - SLVT
     - 5.18% of cells
     - 3.00% (319 of 10,626)
   * - utilization
     - 53.6%
     - 53.0%
   * - run time, peak memory
     - finish 64 s, 1.3 GB
     - finish 54 s, 1.3 GB; swaps 46 s, 1.2 GB; GDS 8 s; views 22 to 24 s each

Way 0 leads by 2 ps more than the window allows: the routed SRAM clock came
out faster against its drivers than the placement estimate, the opposite
of the last build. The timing views are now written from a copy of the
constraints without the clock port's driving cell, because ``set_drive 0``
does not take a driving cell off (the arrival at the pin stayed 29.8 ps
with it).
