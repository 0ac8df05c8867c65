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
  79 miss by more: the queue-entry write enables come from the allocator's
  grant, the same twenty-level logic that misses setup by 43 to 59 ps. The
  delay buffers that they get put their registers 36 to 57 ps off the mean.
  These enables need a shorter path in the RTL (a registered grant) before
  any tree can balance the gated registers.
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
