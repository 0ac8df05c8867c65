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

Balance at both corners
-----------------------

On a new machine the partition was rebuilt from its RTL to the scan
database, and the tree was tried in scratch copies of ``flow/cts.tcl`` up
to the SRAM step. The new step after the gates' delay buffers takes every
net that clocks registers as a group (709 of them: the tree builder's
leaves, the leaves below a gate's trunk and the gate copies) and puts
``BUFx2`` cells ahead of a group's driver, one a round, while a buffer
brings the group's mean nearer the target at its worse corner of SS and
FF. A buffer moved its group by 19 ps at SS and 10.5 ps at FF. Groups can
only be delayed, so the target is the register-weighted 90th percentile of
the group means. Figures at the step's end, placement parasitics, clock
arrival from the source:

.. list-table::
   :header-rows: 1

   * - Trial
     - Delay buffers
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - none (as routed before)
     - 0
     - 185.8 to 312.2
     - 108.5 to 191.4
   * - target taken afresh each round
     - 2,409
     - 299.2 to 325.7
     - 170.7 to 198.7
   * - gates with a trunk on a feed of their own, then the same
     - stopped
     - 189.5 to 321.5 before the step
     - 111.6 to 195.9 before the step
   * - fixed target, ICGx3 copies
     - 1,618
     - 279.0 to 312.2
     - 162.3 to 191.3
   * - fixed target, ICGx5 copies (``flow/cts.tcl`` now)
     - 1,739
     - 279.8 to 307.1
     - 165.3 to 193.5

A target taken afresh each round climbed with the groups that overshot it
(from 295 to 314 ps at SS in six rounds), so it is now fixed. A feed of
their own for the 38 gates with a trunk held the free-running tree back by
two buffers and made everything later, so it was dropped. The latest
groups set the insertion delay, and the step does not move them: 285.5 ps
from the pin at SS, against 314.6 ps on the routed tree before and the
plan's 200 ps.

The gate copies drove their registers at up to 102 ps of clock slew at SS
(74 ps at TT in sign-off, against 60 ps). As ICGx5 on the same placement
they read 65 ps at SS, so the partition's copies are ICGx5 now.

With the registers some 60 ps later, the parking SRAM's clock at its
fastest led its drivers by 177 ps, and the two delay buffers that its
spine could take were far too few. The partition's spine may now take up
to eight, and took five (43.7 ps ahead at SS, 28.2 ps at FF). The search
over those chains took 17 minutes.

The bank's tree does not run the new step, and its clock-tree database was
rebuilt byte-identical with the changed script. The bank's sign-off, run
again on this machine on its rebuilt layout, gave SIGNOFF PASS.

The stage's repairs, at four threads (89 minutes, 2.3 GB)::

  Before repair
    SS  setup WNS    -56.3 TNS   -18468.0   hold WNS    -70.0 TNS   -89432.9
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -54.5 TNS   -89098.3
  After the second hold repair
    SS  setup WNS    -31.5 TNS      -51.6   hold WNS     -3.7 TNS      -44.4
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -20.6 TNS   -21756.4
  Hold buffers: 10004 cells, 729.3 um2 of 9643.5 um2 standard-cell area (7.56%)
  SLVT: 962 of 63201 cells (1.52%)

Hold at FF is no better than with the old tree (-25.3 ps, TNS -15.3 ns).
A scratch session on the stage's database (FF alone, placement
parasitics) finds 2,011 hold misses, 1,995 of them from input ports and
16 from inputs into scan-in pins, and none between registers. The worst
runs from ``port_req_data[37]`` through its input buffer and one hold
buffer into ``g_port[0].u_port.g_entry[1].data_q[37]_reg`` (-16.0 ps).
Its budget counts from a port register at 151.6 ps (early, with the
derate), less 20 ps, while the capturing register is clocked at 176.3 ps
(late), with 8 ps of uncertainty and 6.5 ps of hold time on top. The same
endpoint has only 28.3 ps of setup slack at SS, and a buffer costs about
1.8 times its FF delay at SS, so no data-path delay closes both. With the
skew gone, what is left is the 5% derate on both branches of a 290 ps
tree and the budgets' 20 ps, against an input path that fans out to every
entry of its port's queue. A shorter tree, input registers beside the
ports, or budgets that the banks' outputs and these inputs share
differently are the ways left, and each goes beyond the tree stage.

Every gate cloned
=================

Where the depth came from
-------------------------

On the routed partition of 618fbea (its ``final.spef``, SS) the
free-running registers' path from the clock pin passes the root buffer
(24 ps), the hold-back buffer (24 ps), four levels of the tree builder
(23 to 41 ps each, the last with 14 ps of wire) and then two delay
buffers of the balance (46 ps); the gated registers' path passes the
gates' feed (25 ps and 27 ps of wire at 96 ps of slew), two levels of
group buffers (42 and 35 ps, 26 ps of wire between them), up to four
balance buffers (71 ps) and the gate (31 ps). Routed, the group buffers'
nets came out up to 32 ps slower than their placement estimate at FF,
which doubled the registers' spread from 28 ps at the tree stage to 51 ps.
The balance aimed every group at the 90th percentile of the group means,
and the last tenth were the registers below the fill channel's five gates
(170 registers each) and the 33 gates of 66, which drove a trunk and
leaves and came at about 300 ps at SS.

Scratch runs through the balance
--------------------------------

Each run went from the scan database through the tree, the gates and the
balance (about nine minutes at four threads) and reported the register
groups on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Structure
     - Mean after balance, SS / FF (ps)
     - Latest, SS (ps)
     - Delay buffers
   * - trunk and leaves below the large gates (618fbea)
     - 292.0 / 175.5
     - 307.1
     - 1,739
   * - every gate cloned, about 16 registers a copy
     - 258.7 / 154.9
     - 290.5
     - 883
   * - every gate cloned, the gates' feed built by the tree builder
       (12 gates a leaf, 40 um) in a session of its own
     - 297.1 / 186.5
     - 327.4
     - 1,408

The tree builder's feed was slower than the grouped one and was not taken;
a second tree builder run in the same session stopped on its
characterization (CTS-0065), and a single run over both nets rebuilt the
register tree as well. Cloning every gate went into ``flow/cts.tcl``
(commit 2eedb1a).

Tree stage
----------

The stage on that commit took 53 minutes at four threads (89 before):

.. list-table::
   :header-rows: 1

   * - Figure
     - 618fbea
     - 2eedb1a
   * - registers after the balance, SS: earliest, mean, latest (ps)
     - 279.8, 292.0, 307.1
     - 244.5, 258.7, 290.5
   * - from the clock pin to the latest register, SS (ps)
     - 285.5
     - 268.9
   * - parking SRAM ahead of its drivers, SS / FF (ps)
     - 43.7 / 28.2
     - 42.1 / 27.9
   * - after repair: setup at SS, hold at FF (ps)
     - -31.5, -20.6
     - -6.2, -21.6
   * - hold buffers, share of cell area
     - 7.56%
     - 6.25%
   * - standard-cell area (um2)
     - 9,643.5
     - 9,448.0

Its route was stopped after about 20 minutes, when the top's LVS found the
partition's six constant outputs on one net; the partition is being built
again from placement with a tie cell for each of them (commit 7864c04).
