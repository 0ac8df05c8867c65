Integration notes
=================

These notes are for the team that places the Gurk-TLB in the chip. The block is one instance of
``gurk_tlb``, a square hard block of 423.36 um with a hardened crossbar partition at its centre
and four instances of a hardened bank in its quadrants. It takes its cluster ports on the north
edge, the walker, register port, resets and scan on the west edge, and its core clock near the
southwest corner. The ports and their behaviour are specified in the Gurk-TLB interface, and the
floorplan, clocking and power plan are derived in the Gurk-TLB plan. The block is not signed off.
What is still open is listed at the end.

Figures below come from these runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What was run, and on what
   * - top database
     - The top's final database (after its ECO stage) rebuilt from commit 114e3b0, on the
       crossbar partition after its ECO stage and on the signed-off bank, read with ``openroad``
       at two threads
   * - top sign-off
     - ``signoff run signoff/gurk_tlb.toml --record``, every check, on that top database with the
       partitions' own sign-off runs beside it: SIGNOFF FAIL, 23 checks passed
   * - own checks
     - ``make -k checks``, ``make top-taps`` and ``make ir-partitions`` on the same top and
       partitions (see Own checks)
   * - bank sign-off
     - ``signoff run signoff/tlb_bank.toml --record`` on the routed bank of commit 5d1eeb0:
       SIGNOFF PASS, again on the bank rebuilt from commit 10a85ee, which the top uses
   * - crossbar sign-off
     - ``signoff run signoff/tlb_xbar.toml --record`` on the crossbar partition after its ECO stage
       of commit 2c84251, on the routed layout of commits d2cbf92 and 8888dcc: SIGNOFF FAIL, 25
       checks passed

Hand-off views
--------------

``make handoff`` writes the views below into build/handoff from the final
database of every level. It rebuilds no stage of the flow, so every level must
be built to GDS and the partitions' views written first (``make bank-final
bank-views xbar-final xbar-views top-final``). Each view is checked against the
netlists, and only then is the manifest (MANIFEST.rst) written. The manifest
names the database, corner and mode of every file. A missing, empty or
inconsistent view stops the target with no manifest.

.. list-table::
   :header-rows: 1

   * - View
     - Files in build/handoff
   * - GDS of the assembled top, merged with each partition's own GDS
     - gurk_tlb.gds, with its cell listing in logs/gurk_tlb_gds.txt
   * - LEF of each partition and of the top
     - tlb_bank.lef, tlb_xbar.lef, gurk_tlb.lef
   * - Liberty of each partition, one file per corner
     - tlb_bank_{SS,FF,TT}.lib, tlb_xbar_{SS,FF,TT}.lib
   * - Netlists with scan flops, hold buffers, fill and tap cells
     - tlb_bank.v, tlb_xbar.v, gurk_tlb.v
   * - Parasitics, one file per level and corner
     - tlb_bank_{SS,FF,TT}.spef, tlb_xbar_{SS,FF,TT}.spef, gurk_tlb_{SS,FF,TT}.spef
   * - Constraints, one file per level and mode
     - tlb_bank_{func,shift}.sdc, tlb_xbar_{func,shift}.sdc, gurk_tlb_{func,shift}.sdc
   * - Partition budgets
     - tlb_bank_func.sdc, tlb_xbar_func.sdc (scan shift in the _shift files)
   * - H-tree script and its tap-arrival report at SS and FF
     - cts_top.tcl, gurk_tlb_taps.rst
   * - Manifest
     - MANIFEST.rst

The partitions' LEF files carry their supply pins on M5 and the top's on M9.
Every layer that a level uses is blocked over its whole outline, so a parent
connects only to the pins. The SRAMs are empty cells in the GDS, because the
kit has no layout for them. The Liberty models drive the clock port ideally and
carry no derates, so the parent applies its own 5% OCV.

The kit has a single set of extraction rules, so a level's three parasitics
files are identical apart from their date line. The constraint files are the
project's constraints as read on the final database with the clock tree built
and both corners loaded, in ps and fF. Every port delay therefore counts from
one register near the mean clock arrival of its level at both corners
(``-reference_pin``), while sign-off picks the register at each corner on its
own. The partitions' budgets are their own constraint files, which each
partition was closed against.

Outline
-------

The die runs from (0, 0) to (423.360, 423.360) um, 179,233.7 um2, with the core 0.54 um inside
its edge (top database). From west to east it holds a margin of 10.8 um, a bank, a channel of
9.72 um, the crossbar partition, a channel, a bank and a margin of 11.0 um, since the side is
rounded up to the 2.16 um grid. The two bank rows and the 9.72 um channel between them take
279.72 um of the height, which leaves 71.28 um below the banks and 72.36 um above them. The top's
own cells stand around the partitions: the stations in the north region under the cluster pins,
and the walker interface, fill steering, sequencer, register port, reset synchronizers and the
clock trunk's last buffers in the south region and beside their pins on the west edge.

.. list-table:: Partitions in the die (top database)
   :header-rows: 1

   * - Instance
     - Module
     - Outline (um)
     - Lower left corner (um)
     - Orientation
     - Clock pin (um)
   * - ``u_bank0``
     - ``tlb_bank``
     - 122.472 x 135.000
     - 10.800, 216.000
     - R0, northwest
     - 70.188, 260.508
   * - ``u_bank1``
     - ``tlb_bank``
     - 122.472 x 135.000
     - 10.800, 71.280
     - MX, southwest
     - 70.188, 161.772
   * - ``u_bank2``
     - ``tlb_bank``
     - 122.472 x 135.000
     - 289.872, 216.000
     - MY, northeast
     - 352.956, 260.508
   * - ``u_bank3``
     - ``tlb_bank``
     - 122.472 x 135.000
     - 289.872, 71.280
     - R180, southeast
     - 352.956, 161.772
   * - ``u_xbar``
     - ``tlb_xbar``
     - 137.160 x 137.160
     - 142.992, 142.560
     - R0, centre
     - 211.020, 211.140

Each bank's crossbar edge faces the crossbar partition, and all of a bank's ports sit on it. The
partitions route on M1 to M5 and have their power pins on M5. The top routes signals on M1 to M7,
the H-tree on M6 and M7, and power on M6 to M9. The plan's estimate of about 364 um assumed banks
of 112 x 167 um and a crossbar partition of 100 um. The outlines above follow from the first
synthesis and the required utilizations.

Pins
----

The block has 1,291 signal pins and two supply nets. Every signal pin is 0.3 um long, and the
table groups them by edge and layer as the top database holds them.

.. list-table:: Pins by edge and layer (top database)
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Port groups
   * - north
     - M5
     - 432
     - ``cluster_req_valid[7:0]``, ``cluster_rsp_valid[7:0]``, and the even bits of
       ``cluster_req_data[447:0]`` and ``cluster_rsp_data[383:0]``
   * - north
     - M7
     - 432
     - ``cluster_req_ready[7:0]``, ``cluster_rsp_ready[7:0]``, and the other bits of
       ``cluster_req_data`` and ``cluster_rsp_data`` (the odd bits)
   * - west
     - M6
     - 426
     - from the south: ``clk_reg``, ``rst_n``, ``rst_reg_n``, ``test_mode``, ``scan_en``,
       ``reg_req``, ``reg_write``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``walker_req_valid``, ``walker_req_ready``,
       ``walker_req_data[47:0]``, ``walker_fill_valid``, ``walker_fill_ready``,
       ``walker_fill_data[167:0]``, ``scan_in[60:0]``, ``scan_out[60:0]``
   * - south
     - M7
     - 1
     - ``clk``
   * - east
     - none
     - 0
     -
   * - die face
     - M9
     - 17 + 17
     - ``VDD`` and ``VSS`` straps (see Power)

The cluster pins span x = 134.3 to 288.7 um on the north edge, above the north region between
the two northern banks, at a pitch of about 0.18 um with M5 and M7 taken in turn. They are
grouped by port, port 0 westmost, each port taking about 19.3 um in the order request valid,
request ready, request data, response valid, response ready and response data. The west pins span
y = 72.1 to 205.3 um beside the southwest bank, at a pitch of about 0.31 um, and run over that bank
on M6 to the south region. The east edge and the south edge apart from ``clk`` have no pins.

Clocks
------

``clk`` enters on M7 at the south edge, 5.0 um from the southwest corner, where the GPU's clock
spine ends. The pin drives the first buffer of the trunk beside it. The trunk runs east along the
south margin and north to the root below the crossbar partition, and an H-tree on M6 and M7
carries the clock from there to the five partition clock pins. The taps arrive 305.7 to 320.2 ps
after the pin at SS (spread 14.5 ps) and within 6.0 ps of each other at FF, and the latest flop
of the block is clocked 582.4 ps after the pin at SS, against the limit of 595 ps (own checks).
``clk_reg`` enters on M6 at the west edge, 72.1 um above the southwest corner, and clocks only the
register port.

Every port budget counts from the mean clock arrival at the top's own port registers, at each
corner, by way of the register nearest that mean. The clusters and the walker must therefore
clock the flops that drive and capture the block's ports at that time after the ``clk`` pin, and
the register port's requester likewise after the ``clk_reg`` pin:

.. list-table:: Mean clock arrival at the top's port registers (top sign-off)
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 1,669
     - 435.2 ps
     - 336.2 ps
     - 279.8 ps
   * - ``clk_reg``
     - 36
     - 140.8 ps
     - 102.4 ps
     - 80.9 ps

The port registers of ``clk`` lie within 27.2 ps of their mean at SS and 13.6 ps at FF. A cluster
whose flops were clocked at the ``clk`` pin's time instead would capture the block's outputs
435 ps too early at SS, which leaves 65 ps of the 500 ps outside the output pins, and its own
outputs could change up to 435 ps before the block's hold check allows.

Port budgets
------------

The budgets come from the top's constraints (``flow/sdc/gurk_tlb.sdc``). Delays are in ps, counted
from the mean arrival above.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 30 10 15 15

   * - Inputs
     - Outputs
     - Clock
     - Max
     - Min
   * - ``cluster_req_valid``, ``cluster_req_data``, ``cluster_rsp_ready``
     - ``cluster_req_ready``, ``cluster_rsp_valid``, ``cluster_rsp_data``
     - ``clk``
     - 500
     - 0
   * - ``walker_req_ready``, ``walker_fill_valid``, ``walker_fill_data``
     - ``walker_req_valid``, ``walker_req_data``, ``walker_fill_ready``
     - ``clk``
     - 320
     - 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 2,000
     - 0
   * - ``scan_in[59:0]``
     - ``scan_out[59:0]``
     - ``clk``
     - 5,000 in shift, 91 in func
     - 0
   * - ``scan_in[60]``
     - ``scan_out[60]``
     - ``clk_reg``
     - 5,000 in shift, 500 in func
     - 0

Inputs, ``clk`` and ``clk_reg`` included, are driven by a ``BUFx2_ASAP7_75t_L`` in the
constraints, and each output drives 5 fF. Clock uncertainty is 27 ps for setup and 8 ps for hold,
with 5% early and late derates on cells and nets. In the shift mode both clocks run at 10 ns and
the functional ports keep the budgets above. The register port's inputs also reach ``clk``
registers straight from the pins. They are held while ``reg_req`` is high, and that path is
bounded to the 2 ns outside plus one core period (2,909 ps).

The other inputs are static or asynchronous. ``rst_n`` and ``rst_reg_n`` have no clock. Their
paths to the reset synchronizers and through the gating of the handshake outputs are bounded to
one core period (909 ps in the functional mode), with no hold check. ``scan_en`` and
``test_mode`` are held at 0 in the functional mode and at 1 in the shift mode.

Resets
------

Both resets are active low and may be asserted at any time, asynchronously. The block releases
them through two-flop synchronizers of its own. Each handshake output is gated by its domain's
reset, so it falls as soon as the reset is asserted, even between clock edges. The behaviour is
specified in the Gurk-TLB interface, section Resets, and built as described in Top level, section
Resets and test mode.

.. list-table:: What each reset alone does at the ports
   :header-rows: 1

   * - Port
     - ``rst_n`` alone
     - ``rst_reg_n`` alone
   * - ``cluster_req_ready``, ``walker_fill_ready``
     - 0 at once, and until every bank has cleared its tags (264 cycles of ``clk`` after the release)
     - no change
   * - ``cluster_rsp_valid``, ``walker_req_valid``
     - 0 at once, with the stations and the walk queue emptied
     - no change
   * - ``reg_ack``
     - 0 at once. An access in progress is done again after the core leaves reset.
     - 0 at once, and the handshake is abandoned
   * - registers and counters
     - reset values, counters 0, a running invalidate dropped
     - no change

The chip must act on these as follows.

* On ``rst_n`` the clusters drop every outstanding request, since none of them is answered.
* On ``rst_n`` the page walker discards every walk that it has taken and every fill that it has
  not handed over. A fill carries only ``ctx`` and ``block``, so an old fill would answer a new
  walk of the same block.
* On ``rst_reg_n`` the register port's requester drops ``reg_req`` and starts the access again
  after the reset.
* A register write that was done before a core reset is done a second time after it, which is
  harmless for every register.

A request can be taken in the first cycle in which ``cluster_req_ready`` is 1 again.

Power
-----

The block is fed from bumps on a 50 um pitch for each rail: 64 ``VDD`` pads centred at
(25 + 50i, 25 + 50j) um and 64 ``VSS`` pads at (50 + 50i, 50 + 50j) um, for i and j from 0 to 7.
On its own, each rail's array would leave a strip of 48 to 50 um along two edges, so those edges
get a row or a column of that rail's pads: ``VDD`` at x = 408 um and at y = 408 um, ``VSS`` at
x = 12 um and at y = 12 um, eight pads each. No edge strip is then wider than half a pitch, and
each rail has 80 pads (``scripts/bump_sources.py`` writes the list). Each 16 um pad lands on the M9 strap of its rail that runs under it, and the IR checks model it as
four source points 4 um apart on that strap (``[power]`` in ``signoff/gurk_tlb.toml``). The
block's supply pins are its 17 M9 straps of each rail, 1.6 um wide and running the whole height
of the core, with ``VDD`` centred at x = 7.54 + 25k um and ``VSS`` at x = 5.54 + 25k um
(top database).

.. list-table:: Power grid (``flow/pdn_gurk_tlb.tcl`` and ``flow/pdn_partition.tcl``)
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails of 0.018 um, one M1 to M2 cut every 1.08 um
     - under the top's rows
   * - M5
     - 0.12 um, a ``VDD`` and ``VSS`` pair every 4.32 um
     - inside each partition, where they cross the SRAMs' M4 supply stripes and form the
       partition's power pins
   * - M6
     - 0.288 um, a pair every 5.4 um, with a 6 um gap over each partition's clock pin
     - over the partitions, joining their M5 pins
   * - M7
     - 0.544 um, a pair every 5.4 um
     - over the die
   * - M8, M9
     - 1.6 um, a pair every 25 um
     - over the die

The specification's limit of 3% static IR drop per rail is shared between the levels, because
their drops add: 1% inside each partition and 2% at the top. The checks hold every bump point at
an ideal 0.70 V, so any drop ahead of the bumps is outside these figures.

.. list-table:: Static IR drop against each level's share
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - bank
     - 1%
     - 0.47%
     - 0.44%
     - bank sign-off (rebuild of commit 10a85ee)
   * - crossbar partition
     - 1%
     - 0.32% on the worse rail
     -
     - crossbar sign-off
   * - top, with each partition's current spread over its M5 pins
     - 2%
     - 1.42%
     - 2.21% (fails)
     - own checks
   * - top, the sign-off command's model
     - 2%
     - 3.52%
     - 4.26%
     - top sign-off

The sign-off command puts each partition's whole current on a single node at the partition's
centre, and its worst nodes are those nodes, so its top figures are listed as a limit of the
command and our own check stands in for it. With the array alone, that check found the worst
``VSS`` drop (2.21%) at a clock buffer at the west edge (x = 4.75 um, y = 141 um), in the strip
between the edge and the first ``VSS`` bump column, which was fed only sideways. With the edge
pads it reads 1.42% on ``VDD`` and 1.05% on ``VSS`` on the same layout (runs/gurk_tlb-stations.rst).

The block draws 184.37 mW at TT on the bench's sustained workload (top sign-off): 39.02 mW in
each bank (bank sign-off), 20.94 mW in the crossbar partition (crossbar sign-off) and 7.35 mW in
the top's own cells (own checks). These figures and the IR drops rest on the SRAMs' power, which
only the SRAMs' typical Liberty view and the specification's 4 mW per 256 x 128 and 2 mW per
128 x 64 macro give, so they are estimates, as the sign-off command notes too.

Test
----

Every flop is a scan flop with a synchronous reset, and only the reset synchronizers are left off
the chains. There are 61 chains, cut by partition and by clock domain, with every ``scan_in`` and
``scan_out`` on the west edge. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains (the flow's chain lists of the final databases)
   :header-rows: 1

   * - Chains
     - Flops of
     - Clock
     - Flops per chain
   * - 0 to 31
     - the banks, eight chains each, ``u_bank0`` first (bank *b*, chain *i* is chain 8\ *b* + *i*)
     - ``clk``
     - 234 or 235
   * - 32 to 51
     - the crossbar partition (its chain *i* is chain 32 + *i*)
     - ``clk``
     - 586 or 587
   * - 52 to 59
     - the top
     - ``clk``
     - 592 or 593
   * - 60
     - the top's register port
     - ``clk_reg``
     - 36

That makes 24,017 flops, and a full load takes 593 shift cycles of ``clk`` and 36 of
``clk_reg``. Every chain shifts its listed length on the final netlists, through both partitions
and the top's ports (own checks).

The protocol is as follows.

* In functional operation ``scan_en`` and ``test_mode`` are 0.
* To shift, ``scan_en`` and ``test_mode`` are 1, and ``clk`` and ``clk_reg`` run at up to 100 MHz,
  the shift mode's 10 ns period. The scan pins have half that period on each side.
* ``test_mode`` bypasses every reset synchronizer, so ``rst_n`` and ``rst_reg_n`` drive the
  resets directly. The shift simulation holds both at 1.
* The clock gates' test enable is ``scan_en``, so gated registers shift with the rest.
* Every scan flop inverts (the kit's SDFH has only ``QN``), so a chain of odd length has an
  inverter before its output. Each ``scan_out`` repeats its ``scan_in`` uninverted after as many
  cycles as the chain has flops.
* After shifting, both resets must be applied before functional traffic, as after power-up. The
  SRAMs are on no chain and their contents are random after scan, and the core reset's tag sweep
  clears the tags.

The constraints have no capture mode, and capture has not been simulated. The shift mode's flat
hold at FF misses by 5.3 ps (see Open items).

SRAM views
----------

The kit's SRAMs (``fakeram_256x128``, 20 in the banks, and ``fakeram7_128x64``, one in the
crossbar partition) have a single Liberty view, which is typical. The same view is read at SS, TT
and FF, and the partitions' constraints derate those cells by 10% early and late instead of the
5% used elsewhere. Figures that rest on these views are estimates:

* the setup and hold slack of every path into or out of an SRAM, in the partitions' sign-off and
  in flat timing,
* the SRAM clock lead over its driving registers (bank 33.2 to 52.0 ps, crossbar partition
  46.2 ps at SS, own checks),
* the power and every IR drop above, which count the SRAMs at the specification's figures.

The kit's 256 x 128 simulation model ORs a written word into the old contents. Our simulations use
our own models of both SRAMs (``rtl/models``), in which a write replaces the word. A chip
simulation must do the same, or the tag sweep after reset clears nothing.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Figure
     - Run
   * - top, setup at SS
     - -49.5 ps on 15 endpoints, ``cluster_req_valid`` into the request stations' credit
       registers
     - top sign-off
   * - top, hold at FF
     - -6.8 ps on 37 endpoints, ``cluster_rsp_ready`` into the response stations' credit
       registers
     - top sign-off
   * - top, slew
     - 2 data pins over 320 ps at SS, worst 330.1 ps
     - top sign-off
   * - top, routing
     - 11 spacing markers, 10 on M6 and 1 on M7, each between a net of the top's own clock tree
       and the H-tree or the top's branch
     - top sign-off
   * - top, static IR drop
     - ``VSS`` 2.21% against 2% at the west edge, while ``VDD`` passes at 1.42%. The sign-off
       command's own figures, 3.52% and 4.26%, are listed as a limit of the command.
     - own checks, top sign-off
   * - top, levels
     - the crossbar partition's own run fails
     - top sign-off
   * - crossbar partition, slack
     - Hold -34.0 ps at FF on 1,955 endpoints and -23.8 ps at TT on 1,326, ``port_req_data``
       into the port queue entries. At SS setup -19.6 ps on 70 endpoints and hold -25.7 ps on
       55, ``bank_result_data`` into ``result_q``.
     - crossbar sign-off
   * - crossbar partition, utilization
     - 54.31% against 46% (at most 54%), after the ECO stage's buffers
     - own checks
   * - port registers of neighbouring partitions
     - ``u_bank0`` and ``u_xbar`` 102.7 ps apart at SS against 100 ps (75.9 ps at FF), the other
       banks and ``u_xbar`` 82.7 to 95.8 ps at SS
     - own checks
   * - flat timing
     - Setup at SS in func, -141.0 ps on 165 endpoints, the worst of them cluster inputs into
       the stations.
       This figure is from the flat run whose top port budgets still counted from the mean of
       every register of the block, partitions included, where sign-off counts from the top's
       own registers. Hold at FF in func, -16.4 ps on 1,386 endpoints, the stations into the
       crossbar partition's port queue entries. Hold at FF in shift, -5.3 ps on 8 endpoints.
     - own checks
   * - bank, SRAM clock lead
     - SRAM way 0 leads its driving registers by 52.0 ps at SS, against a window of 30 to 50 ps
     - own checks on the signed-off bank
   * - bank, hold margin
     - +0.1 ps at FF, passing
     - bank sign-off

The boundary slacks of the flat run, per partition, are in Partition port budgets.
