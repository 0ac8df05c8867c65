Bank placement
==============

The bank (``tlb_bank``) was synthesized from the RTL, its flops swapped for
scan flops, and placed on its floorplan with timing repair, at SS with the
functional constraints (5% derates, 27 ps setup uncertainty, ideal clock).
Congestion and a second timing figure come from a global route after
placement, with the ideal clock net left out.

.. image:: tlb_bank-place.png

The five SRAMs stand along the north edge (grey); cells are flops (blue),
logic (green) and buffers (orange), and the ports are on the east edge at the
south corner. Most of the logic gathers near the ports and in the channels
of the tag SRAM and of ways 2 and 3.

First floorplan: channels too narrow
------------------------------------

The first outline came from the square top alone: two banks and a channel
against two banks, the crossbar partition and two channels, which makes the
bank taller than wide by half the crossbar partition. With the crossbar
partition of that RTL (74.5 um) this gave 108.2 x 150.1 um, so the three SRAM
channels were 9.4, 9.4 and 4.7 um wide. Placement looked clean, but the global
route could not get the SRAM pins out::

  [INFO GRT-0096] Final congestion report:
  M3              310823         95330           30.67%             1 /  5 / 2039
  Total          1015725        205138           20.20%             6 / 11 / 3975

The overflow sat at the mouths of the channels, where every net of an SRAM
pin turns down toward the logic band. No layer of the partition crosses an
SRAM sideways, so each channel must carry all 267 signals of each SRAM that
faces it on M3 and M5. With the router's 25% reserve and the straps that is
35 tracks per um, or 7.6 um of channel for each SRAM edge. The outline now
takes its width from that (five SRAMs and five edge channels, 122.5 um) and
its height from 52%; the top makes up the square with wider margins.

.. list-table::
   :header-rows: 1

   * - Outline
     - Size (um)
     - Channels (um)
     - Overflow
     - WNS placed
     - WNS on global routes
   * - square-top rule
     - 108.2 x 150.1
     - 9.4, 9.4, 4.7
     - 3,975
     - +50.4 ps
     - -285.3 ps
   * - channels sized by their pins
     - 122.5 x 132.8
     - 15.1, 15.1, 7.6
     - 11
     - +24.0 ps
     - -0.3 ps

Both rows are the same RTL. On the first floorplan the worst path after the
global route was a fill entry register driving the ``wd_in`` pins of ways 0
and 1 through a detour of 48 fF.

Current run
-----------

From ``build/tlb_bank/place_report.txt``::

  wns max 0.00
  tns max 0.00
  worst slack max 30.41
  utilization 52.5%
  cells 8724 (flops and clock gates 1711, buffers 1096), taps and end caps 2600
  threshold mix: LVT 8569, RVT 155, SLVT 0 (0.0% of cells)

and after the global route (overflow 11)::

  wns max -32.26
  tns max -436.43

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (plan 20,000)
     - 8,462, of which 1,705 flops
   * - outline
     - 122.472 x 132.840 um, core 15,995 um2
   * - utilization (cells, taps and SRAMs over the core)
     - 52.5%
   * - WNS / TNS placed, SS
     - +30.4 ps / 0 ps
   * - WNS / TNS on global routes, SS
     - -32.3 ps / -436 ps
   * - run time, synthesis to placement with the global route
     - 15 s, 14 s, 31 s, 110 s; peak 824 MB

The worst path on global routes is in the RTL: the tag SRAM's read data goes
through the 31-bit tag and context compare (an XNOR and a chain of OR5 gates)
to the way hit, which selects ``compare_pbase`` and ``capture_word`` in the
same cycle (``u_tag_sram`` rd_out to ``u_compare.compare_pbase[1]``: 240 ps of
SRAM read, 350 ps of compare, 280 ps of selection with its fanout). The plan keeps way
selection for the next stage.

Not checked
-----------

Hold, the FF corner, the clock tree, detailed routing and sign-off were not
run. The SRAM views are typical only and carry a 10% derate, so every figure
that passes through an SRAM is an estimate.

Registered fill channel
-----------------------

The bank with its fill channel registered before the queue synthesized to
8,809 cells, of which 1,876 flops (171 more for the channel), and the
outline grew to 122.472 x 135.000 um at the same 52%. The clock pin moved
below the SRAM row (see the plan's bank floorplan). From
``build/tlb_bank/place_report.txt``::

  worst slack max 74.67
  utilization 52.0%
  cells 8920 (flops and clock gates 1882, buffers 943), taps and end caps 2632
  wns max -34.48
  tns max -219.02

The global route left no overflow. Its worst path is again the tag compare
into ``u_compare`` (``u_input.read_engine_reg`` to
``u_compare.compare_pbase[3]``, -34.5 ps), which the later stages repaired.
Synthesis took 13 s, floorplan 12 s, power 25 s and placement 95 s at four
threads (peak 757 MB).
