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
