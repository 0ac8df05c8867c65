Bank scan chains
================

The bank's 1,705 flops were swapped for ASAP7 scan flops (SDFH) before
placement, each with its SI tied back to its own QN. ``flow/scan_stitch.tcl``
then stitches them on the placed database into the bank's eight chains on
``scan_in[7:0]`` and ``scan_out[7:0]``, which the RTL declares with the outputs
tied low. The bank has one clock domain (``clk``, with six clock gates below
it) and no synchronizer, so the chains are cut only by count and place.

The scan ports sit together on the crossbar edge (east), so each chain is a
band of the bank stacked along y. It runs west through the lower half of its
band and back east through the upper half, and both its ends come out next to
the ports. SDFH has only the inverted output QN, so every stage inverts. A
chain of odd length gets an inverter ahead of its output buffer, and each
``scan_out`` then repeats its ``scan_in`` as many cycles later as the chain has
flops. ``build/tlb_bank/scan_chains.txt`` lists every flop by chain and
position, with the polarity in which it holds the shifted bit.

From ``build/tlb_bank/scan.log``::

  [INFO FLW-0105] chain 0: clk, 213 flops, odd, from scan_in[0] to scan_out[0] through an inverter
  ...
  [INFO FLW-0105] chain 7: clk, 214 flops, even, from scan_in[7] to scan_out[7]

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - flops on chains
     - 1,705 of 1,705 scan flops; no flop without a scan twin
   * - chains
     - 8, of 213 or 214 flops (limit about 600)
   * - chain wire, flop to flop (Manhattan)
     - 3,808 um in all, longest hop 45 um
   * - added cells
     - 8 input buffers, 8 output buffers, 7 inverters; the tie cell is gone
   * - setup WNS at SS, placed, ideal clock
     - 0.0 ps before and after (worst slack +70.9 and +30.4 ps)
   * - run time, peak memory
     - 40 s, 0.91 GB

The worst slack drops from +70.9 to +30.4 ps because ``scan_out`` is now a
timed output of the last flop of each chain in the functional mode. The shift
paths themselves (QN to SI) get their hold buffers in the clock-tree stage,
which repairs hold with ``scan_en`` left free.

Not checked here: a shift simulation through the chains (the project's own
scan shift script reads ``scan_chains.txt``), and timing in the shift mode,
which only sign-off runs.

Chains in sectors
-----------------

In the first sign-off run ``scan_in`` missed its functional budget into the
first flop of the chains whose bands lay far from the ports (-15 ps): a band
stacked along the crossbar edge starts at its own height, up to 80 um from
the scan ports, which sit together at the south end of the edge. The chains
are now sectors of a fan around the scan ports' centre. Each takes an equal
share of the flops by angle, runs outward through the first half of its
sector and back through the second, so every head and tail lies next to the
ports. On the bank with its registered fill channel (1,876 flops, eight
chains of 234 or 235), the worst setup slack from ``scan_in`` to an SI pin
is now 146 ps at SS on placement parasitics.

The stage also moves a register that a port reaches through buffers alone
next to its pin, where the port side has under 50 ps of setup slack and the
inner side over 200. Moved without that test, 476 registers went to the
bank's edge and 942 to the crossbar partition's, where the station registers
then lost 90 ps on the allocator's paths (stitched WNS -93 ps). With the
test no bank register qualifies on ideal clocks, and six crossbar
registers and buffers do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bands (last build)
     - Sectors
   * - flops and chains
     - 1,705 on 8
     - 1,876 on 8
   * - worst setup slack at SS, stitched, ideal clock
     - +30.4 ps
     - +60.7 ps
   * - hold WNS at FF, stitched, before the tree
     - not reported
     - -20.2 ps
