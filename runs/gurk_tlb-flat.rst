Flat timing, first estimate
===========================

``scripts/flat_timing.tcl`` links the top with every partition's own
netlist, reads each level's parasitics (a bank's under each of its four
copies by ``read_spef -path``) and times the whole block in sta, one
session for each mode and corner. No level had a sign-off run on its final
database, so the netlists and parasitics came from ``scripts/level_views.tcl``
on each level's latest database:

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Parasitics
   * - ``tlb_bank``
     - ``final.odb`` (routed)
     - extracted
   * - ``tlb_xbar``
     - ``cts.odb`` (clock tree, not routed)
     - estimated from placement
   * - ``gurk_tlb``
     - ``cts.odb`` (clock tree, not routed), the tree before the top branch's
       buffer moved to the trunk
     - estimated from placement

So every figure here is an estimate. Each run also fails on one partly
annotated net inside the crossbar partition (``u_xbar/_77747_/L``), which
placement estimates leave out and extraction will cover.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps), endpoints
     - Hold WNS / TNS (ps), endpoints
     - Latest flop clock (ps)
   * - func, SS
     - -347.5 / -8,705, 145
     - +10.4 / 0, 0
     - 784.1
   * - func, FF
     - -150.3 / -1,039, 14
     - -21.0 / -2,693, 414
     - 546.1
   * - shift, SS
     - +4,226 / 0, 0
     - +26.6 / 0, 0
     - 675.6
   * - shift, FF
     - +4,402.7 / 0, 0
     - +2.4 / 0, 0
     - 486.2

Causes
------

Every setup miss in the functional mode is a scan input into a partition,
for example ``scan_in[20]`` to ``u_bank2/u_engine.channel_data[157]_reg/SI``
at -347.5 ps. The scan pins stand on the west edge, so the eastern banks'
chains cross the die, and the constraints give the scan ports half the core
period in the functional mode too, where ``scan_en`` is held at 0 and the
chains do not shift. The functional boundaries meet setup (worst +2.2 ps,
``u_bank2`` outputs into the crossbar partition). The scan ports need
functional-mode budgets that the die can meet, with the half period kept for
the shift mode.

The hold misses at FF sit between the top's request and response stations
and the crossbar partition's port registers::

  u_xbar in hold: -21.0 ps from g_port[0].u_req_station.main_q[35]_reg/QN
    to u_xbar/g_port[0].u_port.g_entry[0].data_q[35]_reg/D
  u_xbar out hold: -7.4 ps from u_xbar/g_response[5].u_response.rsp_q[37]_reg/QN
    to g_port[5].u_rsp_station.g_slot[0].word_q[37]_reg/D

The station register is clocked at 354 ps and the port register inside the
crossbar partition at 460 ps: the partition's tree takes 178 ps at FF from
its tap, where the top's tree was balanced for the planned 126 ps. The same
tree gives the latest flop clock of 784 ps at SS
(``u_xbar/u_mmt.u_queue.g_column[1].g_row[6].word[4]_reg``), 420 ps behind
its tap, against the 200 ps budget and the 595 ps limit. The banks' routed
tree takes 229 ps from the first cells behind the tap to the latest register
at SS, with 57 ps of skew, and the banks' boundaries hold with 9.4 ps or
more at FF. The top's own registers that talk to the banks sit within 9 ps
of the banks' port registers.

``scripts/clock_targets.tcl`` on the same netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - taps, read at the first cells behind each partition's pin (ps)
     - 420.8 to 423.0
     - 314.8 to 316.8
     -
   * - spread across the five taps (ps)
     - 2.2
     - 2.0
     - 20
   * - latest flop clock (ps)
     - 784.1 (``u_xbar``)
     - 546.1
     - 595
   * - skew within a bank / within the crossbar partition (ps)
     - 57.0 / 192.4
     - 50.3 / 123.3
     - 80
   * - port registers of a bank and the crossbar partition, worst pair (ps)
     - 119.3 (``u_bank0``)
     - 83.3 (``u_bank0``)
     - 100
   * - the top's and a bank's port registers, worst (ps)
     - 9.3
     - 4.9
     -
   * - the top's and the crossbar partition's port registers (ps)
     - 108.2
     - 90.0
     -

The tap spread holds. Insertion, the crossbar partition's own skew and the
bank-to-crossbar port skew all come from the crossbar partition's tree.

Second run
----------

Two changes followed: the top's clock tree with its branch's buffer beside
the trunk (taps 36 ps earlier, ``runs/gurk_tlb-cts.rst``), and scan ports
that get a tenth of the period outside in the functional mode and half the
shift period while shifting. The functional mode was timed again; by then
the bank's own sign-off run had left its netlist and FF parasitics, which
the FF run read.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps), endpoints
     - Hold WNS / TNS (ps), endpoints
     - Latest flop clock (ps)
   * - func, SS
     - -26.5 / -226, 37
     - -19.5 / -2,174, 289
     - 732.9
   * - func, FF
     - +117.1 / 0, 0
     - -32.1 / -13,678, 1,275
     - 502.2

The scan inputs now meet setup (``u_bank2``, the farthest, by +21.9 ps).
The setup misses left are cluster inputs into the request stations
(``cluster_req_data[7]`` to ``g_port[0].u_req_station.main_q[57]_reg``,
-26.5 ps), whose registers now sit earlier than the mean that the port
budgets count from. The hold misses are all outputs of the crossbar
partition into the top (``u_xbar/g_response[6].u_response.rsp_valid_q_reg``
to ``g_port[6].u_rsp_station.count_q[0]_reg``, -32.1 ps at FF): with the
taps 36 ps earlier, the top's registers moved earlier too, while the
partition's registers stay late on its own tree. Both wait for the routed
view of the crossbar partition, which sets the top's target from the tree
it really has.

Not run
-------

No level's sign-off run, so no sign-off netlist or SPEF; the crossbar
partition's and the top's routing. Each flat run took about 125 s and
2.3 GB with 4 threads, and each clock-target run about 75 s.

Flat timing on the routed levels
================================

``make -k checks`` on every level routed and streamed: the bank and the
crossbar partition with the netlists and SPEF of their own sign-off runs
(crossbar partition on its balanced tree, commit 618fbea), the top's
``final.odb`` after its ECO stage with the flow's extracted parasitics
(commit 618fbea, record 0a009b6). Checks of commit 2eedb1a, which read each
level's latest stage by stage. One session for each mode and corner, about
two minutes each.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps), endpoints
     - Hold WNS / TNS (ps), endpoints
     - Latest flop clock (ps)
   * - func, SS
     - -99.9 / -5,158.5, 146
     - +0.7 / 0, 0
     - 608.7 (``u_xbar``)
   * - func, FF
     - +55.4 / 0, 0
     - -19.1 / -10,102.6, 1,721
     - 419.4
   * - shift, SS
     - +4,148.5 / 0, 0
     - +20.0 / 0, 0
     - 594.7
   * - shift, FF
     - +4,334.8 / 0, 0
     - -8.2 / -41.4, 13
     - 397.2

Every session also fails on one net that it finds partly annotated,
``u_xbar/_78973_/L``: the crossbar partition's one tie cell drives six of
its output ports, so the flat net runs on into six top nets (the same net
is the short that the top's LVS found; placement now gives each such port
a tie cell of its own).

Causes
------

The setup misses at SS are cluster inputs into the top's request stations,
for example ``cluster_req_valid[6]`` to
``g_port[6].u_req_station.credits_q[2]_reg`` at -99.9 ps. The inputs'
budget counts from the register nearest the block's mean clock arrival,
which here is a crossbar partition register at 574.9 ps, while the
station's credit register is clocked at 440.9 ps: the crossbar
partition's 11,734 registers, clocked 548 to 609 ps, pull the mean of the
24,043 flops 40 ps or more after the banks' and the top's.

The hold misses at FF all end in the crossbar partition: the top's request
stations into its port entries (-19.1 ps,
``g_port[0].u_req_station.main_q[16]_reg`` to
``u_xbar/g_port[0].u_port.g_entry[2].data_q[16]_reg``), and in the shift
mode the stations' and the banks' handshake registers into it (-8.2 ps).
Their capturing registers are the partition's late ones.

``scripts/clock_targets.tcl`` on the same netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - taps, at the first cells behind each pin (ps)
     - 289.6 (``u_bank3``) to 315.9 (``u_bank1``)
     - 206.2 to 228.7
     -
   * - spread across the five taps (ps)
     - 26.3 (fail)
     - 22.5 (fail)
     - 20
   * - latest flop clock (ps)
     - 608.7 (``u_xbar``, fail)
     - 419.4
     - 595
   * - skew within a bank / the crossbar partition (ps)
     - 57.0 / 60.6
     - 50.3 / 49.7
     - 80
   * - port registers of a bank and the crossbar partition, worst pair (ps)
     - 136.1 (``u_bank3``, fail; 132.5 ``u_bank2``, 110.2 ``u_bank0``)
     - 96.5 (``u_bank3``)
     - 100
   * - the top's and a bank's port registers, worst (ps)
     - 26.9
     - 11.8
     -

The taps were 2.1 ps apart at SS at the top's clock tree. Routed, the west
half of the H-tree is 22 ps slower: the wire from the root to the west
middle node (``clock_h_west``) runs about 148 um on M5 to M7, against 86 um
for the east one over the same distance, and the west taps arrive at 302 ps
against 278 ps for the east ones (the top's ``final.spef``, SS). The
crossbar partition's registers hang about 90 ps after the banks' behind
taps that are within 26 ps, so its tree, not the top's, sets the port skew
and the latest flop.

Flat timing and clock targets on the rebuild with default-rule taps
===================================================================

The same ``make -k checks`` run (runs/gurk_tlb-checks.rst, last section):
every level's netlist with its extracted parasitics, one session a mode
and a corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - func setup (ps, endpoints)
     - -128.8, 127 (cluster inputs into the stations)
     - +9.4
     - 0
   * - func hold (ps, endpoints)
     - +18.9
     - -17.1, 1,472, inputs of the crossbar partition
     - 0
   * - shift hold (ps, endpoints)
     - +21.4
     - -5.7, 8
     - 0
   * - taps (ps)
     - 301.8 to 315.3, spread 13.5
     - 215.8 to 220.2, spread 4.1
     - 360 to any tap, spread 20
   * - latest flop clock (ps)
     - 592.5 (``u_xbar``)
     - 407.2
     - 595
   * - top's own registers, latest (ps)
     - 551.3
     - 394.3
     -
   * - port registers of a bank and the crossbar partition, worst pair (ps)
     - 111.1 (``u_bank0``, fail), 106.5 (``u_bank1``, fail), 92.3, 88.2
     - 74.4
     - 100

Against the top of 618fbea: the tap spread passes (26.3 -> 13.5 ps at SS),
the latest flop comes within its limit (608.7 -> 592.5 ps), and the worst
pair of port registers is 25 ps nearer (136.1 -> 111.1 ps). The flat hold
misses are the crossbar partition's own input hold (its pending row); the
flat setup misses are cluster inputs into the stations, whose budget
counts from the crossbar partition's mean.

Top rebuilt with the west clock branch (commit 114e3b0)
-------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of 2c84251
     - Top of 114e3b0
   * - func SS setup
     - -128.8 ps, 127 endpoints
     - -141.0 ps, 165 endpoints (``cluster_req_valid[7]`` into
       ``g_port[7].u_req_station.credits_q[2]``)
   * - func FF hold
     - -17.1 ps, 1,472
     - -16.4 ps, 1,386 (stations into the crossbar partition's port queue
       entries)
   * - shift FF hold
     - -5.7 ps, 8
     - -5.3 ps, 8
   * - tap spread, SS / FF
     - 13.5 / 4.1 ps
     - 14.5 / 6.0 ps
   * - latest flop from ``clk``
     - 592.5 ps
     - 582.4 ps
   * - worst pair of port registers
     - 111.1 ps
     - 102.7 ps (``u_bank0`` and ``u_xbar``)
   * - top's own registers, SS
     - up to 551.3 ps
     - 144.8 (register port clock) and up to 499.0 ps
