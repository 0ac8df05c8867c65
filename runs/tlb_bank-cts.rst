Bank clock tree
===============

The bank's clock enters on M5 at the outline's centre and reaches 1,705
flops, six clock gates and five SRAMs. 861 flops run free and 844 sit behind
the gates. ``flow/cts.tcl`` builds the tree in three parts: the tree builder's
register tree for the free-running flops, one trunk and one level of leaf
buffers below each gate, and hand-placed taps that hang the gates and the
SRAMs on the tree at the arrival that each needs.

Stock tree
----------

The first run gave the whole clock to the tree builder, with the SRAM clock
pins taken off before and hung on the nearest tree net after it::

  [INFO CTS-0011]  Clock net "clk" for macros has 6 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 861 sinks.

The builder put the six clock gates on a macro tree of their own, balanced
them with delay buffers, and ended each gated branch three buffers deep.
Insertion came out at 235 ps at SS. The SRAM taps, placed at the tree
net's driver, drove 80 to 100 um of wire up to the SRAMs' clock pins, so the
SRAMs were clocked 64 to 165 ps after their drivers instead of ahead. That is
the case of the design review's finding R7, and hold repair paid for it::

  Hold buffers: 4342 cells, 316.8 um2 of 1668.4 um2 standard-cell area (18.99%)

With ``-no_insertion_delay`` the free-running flops came at 107 to 117 ps and
the gated ones at 270 to 337 ps.

Own gated branches and taps
---------------------------

Each gate now drives one trunk buffer beside it, which drives leaf buffers
for about 16 registers each, placed by k-means. The gates were first upsized
to ICGx4 to drive the leaves straight, but gave 118 ps of slew into 14
leaves; the trunk fixed that. The gates hang on a feed buffer of their own,
the SRAMs on a spine in the corridor above them with a tap buffer beside each
clock pin, and both are fed from buffers at the clock pin. The spine's and
taps' sizes and up to two delay buffers are searched for the SRAMs' 40 ps
lead on the mean of their drivers.

The clock pin is at the outline's centre, which lies over SRAM way 2. The
global router takes an SRAM as blocking every layer, M5 too, so the pin
cannot be reached in its grid (12 congested cells on ``clk`` in every global
route; see the routing record). The three buffers that the pin drives stand
straight below the SRAM's lower edge.

A gate whose enable comes from an input port loses its lead on its registers
(about 100 ps) from that port's budget. The bank's two fill-entry gates are
enabled by ``fill_valid`` through an input buffer and one AO21, and miss by 30
to 50 ps with the gate on the feed. They get a delay buffer each, which moves
their 340 registers 30 to 40 ps behind the mean. The entry registers also
launch the fill-against-lookup compare, so the delay costs that path setup
slack. The clean fix is in the RTL: an enable registered inside the bank.

Runs
----

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, SS
     - Skew, SS / FF
     - SRAM lead, SS
     - Hold buffers
     - Setup WNS, SS
     - Hold WNS, FF
   * - stock, SRAMs at the nearest net
     - 240 ps
     - 76 / 45 ps
     - -165 to -64 ps
     - 18.99%
     - -88.6 ps
     - -35.0 ps
   * - own branches, ideal clock port
     - 172 ps
     - 68 / 48 ps
     - 27 to 46 ps
     - 6.17%
     - -1.1 ps
     - -14.1 ps
   * - own branches, BUFx2 driving the clock port
     - 250 ps from the source, 215 from the pin
     - 99 / 62 ps
     - 25 to 41 ps
     - 8.15%
     - -28.9 ps
     - -14.6 ps

All figures are after the tree stage's repairs, on placement parasitics.
The last row is the current run: the constraints now drive ``clk`` through a
BUFx2 like every other input, which puts 35 ps and 76 ps of slew at the pin
and moved every arrival. The skew of 99 ps is the two entry gates' registers
(30 to 40 ps behind the mean) against the result gate's (19 ps ahead).

Repair order
------------

Setup is repaired first, then hold at both corners with ``scan_en`` free, so
the shift paths from QN to SI get their buffers too. Its own hold at the SE
pins is left out: both modes hold ``scan_en`` constant, and the first run
padded all 1,700 SE pins. Hold buffers on input paths then cost setup, so
setup and hold are repaired once more, the second setup pass without buffer
removal, which had taken 106 hold buffers out again.

Misses
------

Against the specification: skew 99 ps (limit 80), insertion 215 ps from
the pin (limit 200), the SRAM lead below 30 ps on ways 0 and 1 (25 ps), and
setup and hold after the tree. The port register window of sign-off (45 ps
at ASAP7) was not measured here. Not run: the tree in the shift mode, where
the gates' test enable is held at 1 and OpenSTA passes no edge through them.

Registered fill channel
-----------------------

The bank now registers its fill channel (``channel_valid``, ``channel_data``)
before the two-entry queue, so both entry gates are enabled from flops and
none needs a delay buffer any more::

  [INFO FLW-0122] u_engine.g_entry\[0\].u_entry_gate.u_icg through 0 delay buffers, its registers 9.1 ps off the free-running mean, enable slack 88.6 ps
  [INFO FLW-0122] u_result.u_result_gate.u_icg through 0 delay buffers, its registers -15.6 ps off the free-running mean, enable slack 320.4 ps

With the entry registers back on the mean, the drivers of the SRAMs' inputs
arrive 25 ps earlier than before, and the first tree of this build led the
subentry SRAMs by only 20 to 27 ps although the spine and taps were at their
fastest. The SRAM clock climbs 85 um from the clock pin to the far end of
the row, so it cannot be made much earlier. The tree stage therefore checks
the fastest SRAM clock first and, where it leads by less than the 45 ps that
the stage aims at, puts one buffer between the clock port and both register
roots (the tree builder's root and the gates' feed), which holds every
register back alike. Here that was a BUFx16f (about 35 ps); the spine and
tap search then slowed the SRAM clocks back into the window::

  SRAMs at their fastest 28.0 ps ahead of their drivers at least; registers held back by BUFx16f_ASAP7_75t_L, now 62.7 63.9 69.8 65.8 50.4 ps
  [INFO FLW-0120] SRAM spine BUFx8_ASAP7_75t_L fed from sram_clock_root through 0 delay buffers, SRAMs ahead of their drivers by 51.3 43.6 48.2 44.8 38.5 ps

The stage aims at 45 ps rather than the window's middle, because the last
build's routed SRAM clock nets came out about 10 ps slower than their
placement estimate.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, SS
     - Skew, SS / FF
     - SRAM lead, SS
     - Hold buffers
     - Setup WNS, SS
     - Hold WNS, FF
   * - registered fill channel, no register hold-back
     - 205 ps from the source, 183 from the pin
     - 71 / 49 ps
     - 20 to 40 ps
     - 7.46%
     - -7.1 ps
     - +3.2 ps
   * - registered fill channel, registers held back
     - 220 ps from the source, 203 from the pin
     - 72 / 50 ps
     - 36 to 49 ps
     - 7.24%
     - +4.2 ps
     - -2.6 ps

Both rows are on placement parasitics after the stage's repairs; SLVT is
0.94% of cells. The insertion from the pin is 3 ps over the plan's 200 ps
for a partition, which is the price of the SRAM lead. The flow's skew counts
from the latest late to the earliest early arrival.
