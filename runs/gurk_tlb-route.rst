Top routing
===========

``flow/route_gurk_tlb.tcl`` (``make top-route TOP_VIEWS=place``, 4 threads)
routes signals on M2 to M7 with M1 for pin access, every clock net above the
leaves on M6 and M7, and the trunk and H-tree at double width and spacing.
The partitions are read through their placement-stage views, so every
timing figure here is an estimate.

First attempt: the grid
-----------------------

The first detailed route needed 62 minutes and 22 GB for its first pass and
ended it with 7,884 violations, so it was stopped. The router never wrote
its markers (they came every fourth pass), but its region query showed where
the memory went::

  [INFO DRT-0033] V1 shape region query size = 9416025.
  [INFO DRT-0033] V2 shape region query size = 930540.
  [INFO DRT-0033] V6 shape region query size = 531400.
  [INFO DRT-0267] cpu time = 03:58:15, elapsed time = 01:02:01, memory = 20984.38 (MB), peak = 22059.55 (MB)

We counted the grid's cuts on each via layer and set them against the
bank's, per area of rows. The top has 4,112 row pieces, 335,300 um of rails
over 90,500 um2, for about 3,300 um2 of cells of its own (3.6%), because
its rows fill the margins, the channels and the north and south regions.
The rails got one M1 to M2 cut every 36 nm, exactly as in the bank, which
is where the 9.3 million V1 shapes came from. Each rail also met each M7
strap of its net through a stack as wide as the strap (0.544 um, about 15
cuts a layer), so M3 to M6 carried a 0.544 um patch at every other row
under every strap:

.. list-table::
   :header-rows: 1

   * - Cuts per um2 of rows
     - V1
     - V2
     - V3
     - V4
     - V6
   * - bank (signed off)
     - 103.5
     - 2.5
     - 1.7
     - 2.6
     - none
   * - top, first grid
     - 103.2
     - 10.3
     - 6.9
     - 6.2
     - 5.9
   * - top, new grid
     - 3.4
     - 1.4
     - 1.4
     - 1.4
     - 1.8

So per area the top was as dense as the bank at V1 and three to four times
denser from V2 up, over ten times the bank's area of rows. The global router
saw the stacks too: they took 17% of M3's resource (2,788,767 against
3,355,157 now), and it needed 13 extra rounds to clear its overflow.

The grid now ties the M1 and M2 rails by one cut every 1.08 um and meets the
M7 straps through stacks two cuts wide at a pitch of 78 nm, which also keeps
the V6 cuts of the stack 46 nm apart, as the kit's deck wants. The layers
stay as the specification gives them: rails on M1 and M2 under the top's
rows, straps on M7 to M9 over the die, M6 straps over the partitions that
join their M5 pins, and the bumps on M9. The grid stage went from 562 s and
4.0 GB to 49 s and 0.6 GB, almost all of it the grid check.

A trial on the new grid's clock-tree database (global route, then the
router's first pass, stopped at 30%) compared with the first attempt:

.. list-table::
   :header-rows: 1

   * - Figure
     - First grid
     - New grid
   * - grid cuts, V1 / V2 to V4 / V6
     - 9,343,464 / 2,109,224 / 531,400
     - 312,289 / 372,216 / 159,184
   * - global route
     - 2 min 38 s, 13 extra rounds
     - 55 s, none
   * - pin access
     - 4 min 51 s, 3.0 GB
     - 3 min 39 s, 1.3 GB
   * - first pass at 10%
     - 5 min 24 s, 10.0 GB, 364 violations
     - 3 min 6 s, 4.3 GB, 251 violations
   * - first pass at 30%
     - 13 min 46 s, 18.8 GB, 1,567 violations
     - 9 min 41 s, 7.1 GB, 1,047 violations

The full first pass then settled what the grid did and did not do. Its
markers by type, first attempt against this one::

  first grid:  M3 Metal Spacing 1282, V3 CutSpcTbl 311, M2 eolKeepOut 1254, M2 Short 458, M2 Recheck 1546
  new grid:    M3 Metal Spacing  202, V3 CutSpcTbl  29, M2 eolKeepOut 1275, M2 Short 477, M2 Recheck 1272

  [INFO DRT-0199]   Number of violations = 5727.
  [INFO DRT-0267] cpu time = 04:00:05, elapsed time = 01:01:46, memory = 9797.17 (MB), peak = 10414.84 (MB)

The stacks were behind the M3 and V3 spacing markers, which fell by 85 to
90%, and behind half the memory. They were not behind the run time: the
pass took 4 hours of CPU both times (3 h 58 min before). The trial's faster
first 30% came from a quieter machine, since the load average stood at 11
to 13 of 15 cores during the full pass. The M2 end-of-line and short
markers did not move. With 24,000 nets and 339,000 um of wire, more than
half of it on M3 (178,000 um), the top costs the router about 38 CPU
seconds per millimetre of wire, against 17 in the bank, and one pass takes
an hour on 4 threads.

Global route and repair
-----------------------

The run on the rebuilt tree (see the clock-tree record for the branch net
that sent the previous run to -246.6 ps) routed globally without overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             2427012        108330            4.46%             0 /  0 /  0
  M3             3355157        307780            9.17%             0 /  0 /  0
  M6             2073650         33157            1.60%             0 /  0 /  0
  M7             2519125         20303            0.81%             0 /  0 /  0
  Total         15355792        592638            3.86%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - First attempt
     - Register on a branch net
     - This run
   * - setup WNS / TNS on global routes, SS
     - -264.6 / -3,906
     - -201.8 / -7,793
     - -261.5 / -10,732
   * - hold WNS / TNS on global routes, FF
     - -38.8 / -5,335
     - -115.4 / -14,112
     - -26.3 / -3,283
   * - after repair: setup WNS / TNS, SS
     - -26.1 / -220
     - -246.6 / -31,914
     - -52.1 / -988
   * - after repair: hold WNS / TNS, SS
     - +9.8 / 0
     - -24.4 / -208
     - -16.3 / -320
   * - after repair: hold WNS / TNS, FF
     - +4.9 / 0
     - -17.3 / -208
     - -28.9 / -1,241
   * - hold buffers added by the repair
     - 790
     - 1,119
     - 618

The worst setup path before repair is the one of the first attempt, from
``u_sequencer.state_q[2]_reg`` through an ``INVx1`` into 50 fF of wire
toward the crossbar partition's fill credits. After repair the setup misses
are the fill unit's input register into the queues' clock-gate enables
(``u_fill.input_q[137]_reg`` to ``u_fill.g_queue[3].u_queue.u_head_gate``,
-52.1 ps), and the hold misses the event counters into the register port's
read data (``u_registers.walk_count_q[12]_reg`` to ``rdata_q[12]``,
-28.9 ps at FF). The setup repair itself ended at -27.4 ps (on
``g_port[0].u_req_station.credits_q[2]_reg``) and the hold repair at
+5.0 ps, so the rest came with the last legalization and the incremental
reroute. The stage has no repair after the detailed route, so these stand
until one is added.

Detailed route
--------------

The router's passes on this run, with the markers written after every
pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed
     - Peak memory
   * - pin access
     - n/a
     - 4 min 29 s
     - 2.6 GB
   * - 0
     - 5,727
     - 61 min 46 s
     - 10.4 GB
   * - 1
     - 689
     - 71 min 35 s
     - 11.3 GB

The second pass ended close to the bank's (634 after its second pass), and
the third was at 80% with 360 markers (13 minutes in) when the run was
stopped, because the session had to end,
so there is no routed database, no GDS, no layout picture and no sign-off
run of the top. The bank's passes fell from 3,820 to 634, 487, 7 and 0, in
about three times its first pass in all. If the top follows it, the stage
needs about three hours on 4 threads on this machine (12 minutes of global
route and repair, then about 3 hours of passes), then 20 minutes for
``make top-final``.

The markers after the second pass (``route_drc.rpt-1.rpt``) sit almost
all (666 of 689) in the top's rows, in the cell clusters north of the
crossbar partition (stations, 20 um tiles at y = 280 um), south of it (fill
steering and sequencer, y = 120 um) and at the walker pins on the west
edge. They are M2 and M3 end-of-line, spacing and short markers between
signal wires and cell pins or rails, the kind that the bank's later passes
cleared; 164 of them name a supply net. Only 19 lie over the partitions.

::

  153 Recheck M2, 111 Recheck M3, 108 Lef58EolKeepOut M2, 63 Short M3,
  59 Metal Spacing M3, 31 Metal Spacing M6, 15 Lef58CutSpacingTable V6

Not run
-------

The rest of the detailed route, finishing, extraction, the GDS (``make
top-final TOP_GDS_WITHOUT=tlb_xbar``), the layout picture and the whole
sign-off run of the top. None of the top's timing is judged after the
detailed route.

Detailed route on the partitions' routed views
----------------------------------------------

With the balanced tree (see the clock-tree record), the top was routed on
the partitions' routed views at eight threads (``make top-route``, pinned
by ``TOP_ROUTE_THREADS``). The stage took 103 minutes and 12.7 GB:
global route 3 minutes, repair on the global routes 10 minutes, then the
detailed route. From ``build/gurk_tlb/route_report.txt``::

  Global route
    SS  setup WNS   -238.5 TNS   -38654.8   hold WNS    -15.6 TNS     -646.3
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -23.8 TNS    -3024.4
  Global route: 0 congested grid cells
  Global route, after repair
    SS  setup WNS    -28.6 TNS     -175.7   hold WNS      0.0 TNS        0.0
    FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
  Detailed route violations: 6

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
   * - 0
     - 3,138
   * - 1
     - 435
   * - 2
     - 253
   * - 3
     - 21
   * - 4 to 5
     - 7
   * - 6 to 16
     - 6

The setup loss from the clock-tree stage to the global routes (+1.9 to
-238.5 ps) comes from nets that the placement estimate took as straight
wires and that run around the partitions on M2 to M5. The worst, from
``u_fill.input_q[137]`` into the fill queues' clock gates, crossed 340 ps
of wire in one net, and the gates' enable check starts from registers that
sit two buffer levels below them. Repair brought it back to -28.6 ps.

The six markers that stayed are all at the clock pins of ``u_bank0`` and
``u_bank2``, shorts and spacing between the tap nets and the M6 straps::

  violation type: Short
    srcs: net:VDD net:clock_tap_u_bank2
    bbox = (352.9490, 260.4400) - (353.0030, 260.4480) on Layer M6

A bank's clock pin is on M5, 0.3 um tall, and in these two instances it
lies under a VSS and VDD strap pair on M6 (y = 260.056 to 260.344 and
260.440 to 260.728 um). The only way in is the 96 nm gap between the
straps, where the trunk's rule of double width and spacing does not fit.
The mirrored banks' pins (y = 161.6 um) lie between strap pairs. The ECO
stage below gives those two nets the wide rule on M7 only and routes them
again; the lasting fix is a gap in the top's M6 straps over every
partition's clock pin, which needs the grid, placement and route again.

Routed with the grid's gap over the clock pins
----------------------------------------------

The top was rebuilt from its floorplan on the bank's routed views and the
crossbar partition's views of commit 618fbea, with the grid's 6 um gap in
the M6 straps over each partition's clock pin (4 strap pieces cut, at
``u_bank0`` and ``u_bank2``) and the tree of the clock-tree record's last
section (``make top-final``, eight threads). The routing stage took
42 minutes and 13.6 GB::

  Global route: 0 congested grid cells
  Global route, after repair
    SS  setup WNS    -16.1 TNS      -37.7   hold WNS      0.0 TNS        0.0
    FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
  Detailed route violations: 0

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Markers
     - 5,283
     - 766
     - 359
     - 22
     - 0

The six markers at the two banks' tap nets are gone, and the detailed
route needed five passes instead of seventeen (103 minutes before). The
ECO stage, the finishing stage and the GDS were still running at this
landing, so this route has no extracted timing or sign-off run yet.

The ECO stage then routed 1,745 changed nets and 17,149 nets beside
changed cells to 0 markers (37 minutes, 13.3 GB), and the finishing stage
and the GDS merge followed (3 minutes). From
``build/gurk_tlb/final_report.txt`` (the flow's own timing on extracted
parasitics, not sign-off)::

  Routed, extracted parasitics
    SS  setup WNS    -14.2 TNS      -76.7   hold WNS     -5.4 TNS      -10.7
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -17.7 TNS     -450.6
  utilization 49.8% (cells and taps 3901.3 um2, partitions 84947.7 um2, core 178320.4 um2)
  SLVT 189 of 21840 cells (0.87%)

Seven pins stay over the 320 ps slew limit, worst 433.9 ps at a wire
buffer (``wire4591``). Against the top that was routed before (setup
-37.1 ps, hold -16.0 ps at FF in the same report) setup improved and hold
stayed. No sign-off run was made on this layout before the landing.
Layout: runs/gurk_tlb-final.png (this run).

Rebuild on the crossbar partition of d2cbf92, regional tree, default-rule taps
==============================================================================

The top was rebuilt from placement on the crossbar partition's views of
commits d2cbf92 and 8888dcc (the recorded sign-off run in
runs/tlb_xbar-signoff.rst), with a tie cell for each constant output of
the partitions, the trunk and H-tree at three times the minimum width, the
tree by regions (commit 4dd88bb) and the tap balance in the ECO stage.

Clock tree (``build/gurk_tlb/cts_report.txt``): taps 326.8 to 328.7 ps at
SS (spread 1.9 ps) and 230.8 to 233.3 ps at FF (2.5 ps); the top's
registers 480.0 to 531.7 ps at SS, mean 501.4 ps against 502.9 ps for the
partitions' port registers; the fill input gate copied six times; hold
buffers 7.40% of the top's cell area, SLVT 1.15%.

First route: the tap nets on the wide rule
------------------------------------------

The first route (files of commit 4999b94) had 0 markers, but the taps came
apart: 284.2 to 308.5 ps at SS for the banks and 404.7 ps for the crossbar
partition (spread 120.5 ps; 119.9 ps at FF). The crossbar partition's tap
net, 85 um from its tap buffer to the pin at the partition's centre, ran
about 200 um: south on M2 and M3, east on M5, and up to the pin on M6,
117 ps at SS against 14 ps for a bank's tap net. The tap balance could
only delay the banks (spread 95.6 ps after it). Its three new nets from the
tap delay buffers to the banks' pins were then left with no wire at all,
while the detailed router reported 0 markers: the incremental global route
had been started after the tap balance made them. Commit c8f7fd5 leaves
the tap nets on the default rule, and commit 2c84251 starts the ECO's
incremental route before any change and stops the stage on any net with
pins and no wire. That layout got no sign-off run of record: a whole run
was started on it and stopped after its function checks, since the rebuild
below replaced it.

Second route (commits c8f7fd5 and 2c84251), in a checkout with a build
folder of its own, from the same clock tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Global route
     - 0 congested cells; setup -192.4 ps at SS, hold met; after repair
       setup -68.7 ps
   * - Detailed route
     - 0 markers, 38 minutes at eight threads, 12.4 GB
   * - ECO, extracted parasitics
     - setup -76.6 ps at SS, hold -13.8 ps at SS and -68.4 ps at FF
   * - Taps before the balance
     - SS: u_bank0 305.2, u_bank1 304.7, u_bank2 284.3, u_bank3 284.7,
       u_xbar 302.1 ps (spread 21.0 ps); FF spread 19.1 ps
   * - Tap balance
     - BUFx8 before u_bank2 and u_bank3; SS spread 3.2 ps, FF 12.2 ps
   * - ECO repair and route
     - 2,467 changed nets and 17,109 beside changed cells routed again, 0
       markers, every net with pins routed; 52 minutes, 14.0 GB
   * - Finished, extracted (flow)
     - setup -33.7 ps at SS, hold -0.4 ps at SS and -2.6 ps at FF;
       utilization 49.9%, SLVT 1.49% of 22,055 cells

Eight pins stay over the 320 ps slew limit in the flow's report, the worst
the inputs of the buffers of top regions 0 and 1 (410.1 and 407.0 ps at
SS): each hangs about 250 um of wire from the top's branch buffer, since
both regions lie at the west edge by the walker pins. In a scratch run of
the clock-tree stage, repeaters on those feeds (one about every 120 um)
made the two regions 45 ps later; the balance then delayed the rest with
133 buffers and the top's registers came 36 ps after the port registers
(538.7 against 502.9 ps), so the repeaters were not taken. Layout:
runs/gurk_tlb-final.png (this run).
