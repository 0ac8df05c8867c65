Top: cluster inputs, station fences and the clock branch to them
=================================================================

The top of commit 114e3b0 missed setup at SS by 49.5 ps on 15 endpoints,
``cluster_req_valid`` into the request stations' credit registers. Its
sign-off path (func, SS)::

  0.5000    0.9677 v input external delay
  0.0177    0.9925 v input456/Y (BUFx12f_ASAP7_75t_SL)
  0.0160    1.0085 v place4387/Y (BUFx12f_ASAP7_75t_SL)   28.7 fF
  0.1246    1.1330 ^ _17271_/Y (NAND2x2_ASAP7_75t_SL)
  ... eight more gates ...
  0.0176    1.3086 ^ g_port[7].u_req_station.credits_q[2]_reg/D
                  -0.0495   slack (VIOLATED)

About 100 ps is the wire from the pin's buffer on the north edge down to the
station, which global placement had put beside the crossbar partition at
y = 281 to 305 um, some 120 um from its pins. The nine levels after it are
the credit update, with the cluster's valid at its head.

Late select (RTL)
-----------------

The station now computes its next occupancy and credit count twice, for a
request taken and for none, from its own registers and ``xbar_credit``, and
the cluster's valid only selects between them (``rtl/tlb_top_req_station.sv``,
kept nets ``state_taken`` and ``state_idle``, commit c1f38f2). The logic is
the same function, so the hit latency stays at 10 cycles; the bench passed
all twelve runs with it (``make -f tb/bench.mk bench``, hit latency 10/10).
The bank's whole sign-off, run again with this RTL, gave SIGNOFF PASS.

Fences
------

Each port's stations (the cells named ``g_port[N]``, 331 each) and the
buffers between them and the port's pins were fenced under the port's own
pins (``flow/fences_gurk_tlb.tcl`` of commits c1f38f2 to eb1ba40). The
kit's global placer counts every fixed macro into a region's area, so in the
last form it saw the fenced cells as fixed cells, the rest of the top
settled around them, and the regions were made after global placement for
every later legalization. Three ways of filling
the fences were tried on the placement of 114e3b0 (placement stage, ideal
clock):

.. list-table::
   :header-rows: 1

   * - Fence contents
     - Placed WNS (ps)
     - WNS on global routes (ps)
     - Worst path
   * - cells moved into the fences after global placement, renamed gates left
       where they were
     - -44.3
     - -124.9
     - the credit update's last gate left 120 um away
   * - the same, renamed gates joined by a majority of their connections
     - -1,032.8
     - -796.9
     - walker and fill logic drawn into a fence
   * - station cells held in their boxes through global placement
     - 0.0
     - -83.7 (+29.3 on the cluster inputs)
     - ``u_registers`` hit counter, repaired at the tree stage

The clock branch
----------------

With the fences at the north edge the stations' registers hung on a branch
about 310 um from the root, and the tree stage put them 91 ps after the
rest. The balance then moved every top register after them. Scratch runs
from placement through the tree stage:

.. list-table::
   :header-rows: 1

   * - Fence top
     - Repeaters on long branches
     - Group means before the balance, SS (ps)
     - Top registers after the tree, SS (ps)
     - Partitions' port registers, SS (ps)
     - Hold buffers
   * - no fences (114e3b0)
     - no
     - 269.5 to 513.2
     - 474.3 to 517.0, mean 500.9
     - 512.4
     - 9.19% after the ECO
   * - core edge
     - no
     - 491.9 to 609.3
     - 584.2 to 636.3, mean 612.5
     - 511.4
     - 11.72%
   * - core edge
     - yes, two on each north branch
     - 493.1 to 584.5
     - 559.0 to 603.3, mean 579.5
     - 511.4
     - 6.52%
   * - 70 um below the edge
     - yes, one
     - 407.8 to 558.0
     - 529.2 to 563.5, mean 544.2
     - 511.9
     - 6.42%

At the edge the latest top register came 603 ps after the pin, over the
595 ps insertion limit. With the fences 70 um below the edge the pins'
wires were about 75 um long, a top branch over 150 um got a repeater about
every 110 um, and the top's registers still came 32 ps after the
partitions' port registers.

The fences and repeaters taken out
----------------------------------

Each rebuild with fences went through the tree stage cleanly (setup and
hold met on placement parasitics, hold buffers 6.42% to 8.62%), but at
global route the crossbar partition's tap net went round every time:

.. list-table::
   :header-rows: 1

   * - Tree-stage database
     - Global route, hold at FF (ps)
     - Global route, setup at SS (ps)
   * - 114e3b0, no fences (for comparison)
     - -21.3
     - -285.4
   * - fences 70 um down, repeaters north first
     - -107.9
     - -287.9
   * - the same, repeaters east or west first
     - -100.5
     - -360.1
   * - the same, north leg 40 um from the partition's pin
     - -95.3
     - -342.9

In a scratch global route of the first of these, the tap net's guides ran
275 um: from the tap buffer in the west channel north on M2 and M3 to
y = 284 um, east on M4 above the partition and down on M7, where a straight
M6 run of 85 um would do. The wire put the partition's clock 149 ps late at
FF (449 ps of slew at its pin), and every bank result into the partition
missed hold by up to 108 ps. On the last database the pin's M6 row held
``net7987``, a placement buffer's net from the west channel to ``u_bank2``
that crosses the whole die at y = 212.6 um. The routing stage then spent
over 20 minutes in hold repair on 1,222 endpoints, and each run was
stopped there. Not found: how to keep that row free for the tap net alone.
The fences and the repeaters are taken out again (commit a3f976f), and the
top is rebuilt with the late select, the edge bumps and the ECO change on
the placement and tree scripts of commit 114e3b0. Its tree stage put the
top's registers at a mean of 508.3 ps at SS against 512.1 ps for the
partitions' port registers, with 5.11% hold buffers, and its global route
read setup -238.1 ps at SS and hold -27.0 ps (SS) and -24.4 ps (FF), the
tap net routed straight as before (114e3b0: -285.4, -23.4 and -21.3 ps).

Wide clock rule
---------------

The top's sign-off found 11 spacing markers on M6 and M7, each between a
net with the wide clock rule (three times the minimum width, twice the
minimum spacing, 64 nm) and its neighbour. The kit asks 72 nm beside any
wire wider than 33 nm. A rule at three times the minimum spacing stopped the
global router on the first rebuild, and a rule of 72 nm on the second, the
second time also at four threads::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (10, 159) usage=65151 limit=3400
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (9, 172) usage=65440 limit=3300

Both usages are just under 65,536, a count that wrapped below zero in the
router. Scratch global routes that seemed to pass with 72 nm had passed the
rule as one quoted argument and were not a test of it. The rule is back at
twice the minimum spacing, with which the same database routed, and the
markers stay open.

Hold on ``cluster_rsp_ready``
-----------------------------

The ECO stage's hold repair did not stop at -20.8 ps. It ended at +8.0 ps
on its own estimates (RSZ-0032, 917 buffers). The -20.8 ps in the stage's
report came after the routed SPEF was read again: the port's net kept its
name and took the whole old wire, while the new buffer's net was estimated
(a scratch copy of the stage with a report after each step showed the
change only at that read). The sign-off miss itself (-6.8 ps at FF, 37
endpoints) runs through ``hold9024``, a BUFx2 in SLVT on the stem of
``cluster_rsp_ready[1]``, whose other branch into ``write_q`` had 9.4 ps of
setup slack; the stage's setup repair swapped five cells' threshold. Whether
this buffer was one of them was not found. Setup repair in the ECO stage now
leaves the new hold buffers alone.

IR at the west edge
-------------------

Each rail's bumps lie on a 50 um array, VDD at 25 + 50i um and VSS at
50 + 50j um, so VSS left a 50 um strip at the west and south edges and VDD
one of 48 um at the east and north edges. Each such edge now gets a row or
column of that rail's bumps (VSS at 12 um, VDD at 408 um), so no strip is
wider than 25 um (``scripts/bump_sources.py`` writes the sources). The own
stand-in on the layout of 114e3b0 with the new sources (``scripts/ir_partitions.tcl``)::

  VDD worst drop 9.94 mV, 1.42% of 0.70 V, at clkbuf_0_u_fill.input_clk_copy_2 VDD at (4.7520, 141.2100)
  VSS worst drop 7.37 mV, 1.05% of 0.70 V, at u_bank1_VSS_load_23_23 VSS at (34.0200, 173.3510)

VSS fell from 2.21% to 1.05%; VDD is unchanged, since its worst node lies
in the strip that its array already fed from 25 um.

Not run here: the routed result of the new top (see the sign-off record).
Figures on the fences and the tree come from placement parasitics.

Rebuild with the late select, without fences
--------------------------------------------

The top rebuilt from commit a3f976f routed with no marker (36 minutes of
detailed routing at eight threads, 12.1 GB). The ECO stage's reports on
the routed, extracted top (``build/gurk_tlb/eco_report.txt``)::

  Routed top, extracted parasitics
    SS  setup WNS    -30.8 TNS      -98.3   hold WNS    -15.2 TNS     -434.2
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -25.1 TNS    -1405.4
  After the tap balance, ports timed as at sign-off
    SS  setup WNS    -22.6 TNS      -56.1   hold WNS    -23.1 TNS    -1183.6
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -25.3 TNS    -1454.3
  After repair, placement estimate on the changed nets
    SS  setup WNS      0.0 TNS        0.0   hold WNS     -9.8 TNS     -380.6
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -24.9 TNS    -3571.1

On the top of 114e3b0 the same reports read setup -37.2 ps before repair
and -12.6 ps after it, and sign-off then read -49.5 ps. The taps came
within 14.1 ps at SS and 14.6 ps at FF after the tap balance. The hold
figure after repair is again the stage's re-read of the routed SPEF onto
the split nets (see above), not a routed result. The stage's detailed
route, the finishing stage and the whole sign-off had not run when these
figures were taken.

The ECO stage's detailed route then finished with no marker and every net
routed, and the finishing stage wrote the GDS and layout picture
(``make top-final`` exit 0). No sign-off or own check has run on it yet.
