Crossbar partition clock tree
=============================

The crossbar partition (the RTL with 20 scan chains and the replay register
that decodes its port and bank into flops) has 11,702 flops. 2,740 run free
and the rest sit behind 159 clock gates, one for each port queue entry
(56 registers) and a few more. ``flow/cts.tcl`` builds the same three parts
as in the bank: the tree builder's register tree for the free-running flops,
a branch below each gate, and the gates and the parking SRAM hung on the
tree at the arrival that each needs. None of the trees below meets the
specification.

Clock-gate step in batches
--------------------------

The step that gives late enables a delay buffer took 96 minutes for the 159
gates in the last session, with one timing update for each gate. It now
finds every late gate, buffers them all and updates once for each of its
two rounds::

  [INFO FLW-0123] 85 clock gates given a delay buffer in round 1
  [INFO FLW-0123] 63 clock gates given a delay buffer in round 2

The whole step, with the gated registers' mean and the search for the
free-running tree's hold-back buffers, took 9.5 minutes, and 6 minutes in
the last run.

Runs
----

Three structures of the gated branches were tried on the same scan
database:

1. A trunk buffer beside each gate and leaf buffers for about 16 registers,
   as in the bank. The gated registers came 58.5 ps after the free-running
   ones, and 99 of the gates' enables missed their clock-gating check by more
   than 25 ps. The run was stopped to try the next structure.
2. No trunk where a gate has four leaves or fewer: the gate drives its leaves
   itself. The gate was slower into four leaves than the trunk was, and the
   lag grew to 64.2 ps. Setup repair then crashed in the timer::

     Signal 11 received
      2# sta::dbNetwork::id(sta::Pin const*) const
      3# sta::Sdc::isLeafPinClock(sta::Pin const*) const

   Buffer removal is now left out of every repair pass of the stage.
3. Each small gate cloned, one copy for each group of registers at the
   group's centre, so no buffer stands between a gate and its registers,
   and the 636 copies hung on the feed through two levels of group buffers.
   The lag fell to 38.3 ps, but 143 copies still needed delay buffers for
   their enables and the spread grew.

.. list-table::
   :header-rows: 1

   * - Branches
     - Lag of the gated registers
     - Insertion, SS (from the pin)
     - Skew, SS / FF
     - Parking SRAM lead, SS
     - Before repair: setup WNS / TNS, SS
     - Before repair: hold WNS / TNS, FF
   * - trunk and leaves
     - 58.5 ps
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - leaves only
     - 64.2 ps
     - 328.6 ps
     - 158.9 / 104.2 ps
     - 62.7 ps
     - -58.6 ps / -19.1 ns
     - -87.1 ps / -91.0 ns
   * - cloned gates
     - 38.3 ps
     - 365.5 ps
     - 225.5 / 141.8 ps
     - 42.8 ps
     - -58.9 ps / -20.2 ns
     - -106.3 ps / -93.5 ns

The last run went through the stage's repairs (77 minutes, 1.9 GB at four
threads; the setup pass alone took 33 minutes)::

  After the second hold repair
    SS  setup WNS     -9.4 TNS     -122.0   hold WNS     -0.3 TNS       -0.3
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -24.3 TNS    -9612.2
  Hold buffers: 9213 cells, 671.6 um2 of 9355.4 um2 standard-cell area (7.18%)
  SLVT: 844 of 59829 cells (1.41%)

Against the specification the tree misses the 80 ps of skew by a factor of
almost three and the plan's 200 ps of insertion inside a partition by
165 ps. The hold buffers stay under 10% of the cell area, but 9,213 of them
on 60,000 cells leave hold at FF 24 ps short. The free-running tree alone
already spreads over 48 ps (190.3 to 238.7 ps at SS), with clusters of up to
60 um across.

Causes and next work
--------------------

- 143 of the 636 gate copies have enables that miss their clock-gating check
  by 25 to 80 ps even when a gate drives its registers directly, and
  79 miss by more. We first took these for the queue-entry write enables
  behind the allocator's grant. A later reading of the gate list (below)
  showed that they are the response buffers' gates, whose enables waited
  for the station credit, a partition input, and four miss-queue slots. The
  delay buffers that they get put their registers 36 to 57 ps off the mean.
- The gated branches run through the feed, up to two levels of group
  buffers and the gate, against the tree builder's three levels for the
  free-running registers, so the two sides are balanced only by holding one
  back, which adds to the insertion delay.
- The tree builder's clusters (up to 30 sinks, 60 um across) are too wide
  for a 137 um square: a smaller diameter should come first.

Not run: detailed routing and sign-off (see the routing record for the
global route of this tree). Figures are on
placement parasitics, and those through the parking SRAM rest on its
typical-only view.

Rebuild with register-driven enables
------------------------------------

Of the gates that got delay buffers in the run above, 34 were response
buffer gates (ports 0, 1, 4, 5 and 6), their copies and four miss-queue
slots. The response gates waited for ``station_credit``, and the queue
slots for each arrival's slot number. The RTL now loads the entry at the
write pointer and the response register whenever a response arrives, and
builds each queue slot's enable from the tail and the arrival count. The
partition was synthesized again (47,031 cells, 11,734 flops; the outline
stays 137.16 um square) and placed (-0.9 ps placed, -51.3 ps on global
routes, on the allocator's ``slot_request_q`` to lookup-register paths),
then given the same tree with cloned gates at four threads::

  [INFO FLW-0123] 51 clock gates given a delay buffer in round 1
  [INFO FLW-0123] 24 clock gates given a delay buffer in round 2
  After the second hold repair
    SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -25.3 TNS   -15265.8
  Hold buffers: 8314 cells, 606.1 um2 of 9374.1 um2 standard-cell area (6.47%)
  SLVT: 1154 of 59724 cells (1.93%)
  After repair
    SS: insertion delay 304.2 ps from the source, 282.5 ps from the pin (at 21.8 ps);
        earliest register 146.5 ps, skew 157.8 ps over 11734 registers

The stage took 72 minutes. Fewer gates need delay buffers (51, against 91),
and insertion fell by 83 ps and skew by 68 ps. Arrivals at SS on this
database, grouped by the gate that clocks each register (a scratch script
that walks each register's clock net back to a gate or the pin):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - free-running
     - 2,772
     - 216.5
     - 234.0
     - 272.1
   * - table keys (cloned gates)
     - 233 and copies
     - 177.7
     - 214.3
     - 220.7
   * - port queue entries
     - 420 and copies
     - 215.9
     - 228.0
     - 235.9
   * - response buffers
     - 1,095 and copies
     - 208.7
     - 239.0
     - 304.2
   * - fill input and output registers (trunk and leaves)
     - 850
     - 255.5
     - 272.9
     - 293.2
   * - miss-queue slots (trunk and leaves)
     - 2,112
     - 251.2
     - 276.4
     - 296.2

Three causes remain. Gates of more than 64 registers (trunk and leaf
buffers) come about 40 ps after the cloned ones. The delay buffers still
go to 51 gates, but their need was overstated: the worst of them,
``g_response[0].u_response.g_buffer[2]``, has 248 ps of enable slack after
the stage's repairs with its 27 ps delay buffer, because the enable's
path was slow only before setup repair sized it. And early gates, such as
the table keys, are never delayed to the mean. A trial on the same scan
database that cloned every gate, whatever its size, gave 138.6 ps of skew
at 289.7 ps, but hold repair then cost 100 ps of setup at SS, so it was
stopped. The next tree should repair the enable paths before it judges
them, and balance each gate to the free-running mean.
