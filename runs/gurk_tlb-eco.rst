Top ECO
=======

The ECO stage (``make top-eco``, ``flow/eco_gurk_tlb.tcl``) works on the
routed top with the parasitics extracted from it (``flow/extract.tcl``).
It gives the two bank clock taps that the router had shorted to VDD the
wide rule on M7 only, repairs data slew, hold at both corners (scan_en
free) and setup, legalizes the new cells with every unchanged cell held in
place, and routes again every changed net and every net of a cell within
3 um of a new or moved cell. The finishing stage then reads its database.

Runs
----

The first run routed 514 changed nets. Its detailed route went 1,567 and
418 markers in its first two passes (about 25 minutes each at eight
threads) and stopped at the start of the third::

  [ERROR DRT-1231] Pin g_port\[2\].u_rsp_station.g_slot\[0\].word_q\[12\]_reg/SI does not have access point

That register pin sits beside a new hold buffer, on a net that the ECO had
not changed. The second run also routes every net of the cells around a
changed cell (8,210 more nets) and would retry the route after freeing the
cells around a pin that the error names; it went through without a stop,
in 82 minutes and 13.1 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 16
   * - Markers
     - 4,027
     - 427
     - 341
     - 7
     - 6

Repair added 12 slew buffers (4 resized), 69 hold buffers and 9 resized
cells for setup. The six markers that stayed are the same shorts to VDD at
the pins of ``u_bank0`` and ``u_bank2``: with the default width on M6 the
via's landing still reaches the VDD strap, 96 nm above the VSS one. The
straps need a gap over those pins.

Figures
-------

From ``build/gurk_tlb/final_report.txt``, the flow's own timing on
extracted parasitics (sign-off read setup 8.5 ps worse before the ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - setup at SS, WNS / TNS (ps)
     - -45.2 / -219.6
     - -37.1 / -152.8
   * - hold at SS, WNS / TNS (ps)
     - -23.0 / -843.6
     - -16.7 / -28.2
   * - hold at FF, WNS / TNS (ps)
     - -22.5 / -1,572.1
     - -16.0 / -104.8
   * - pins over the slew limit
     - 12, worst 656.2 ps
     - 2, worst 666.7 ps
   * - cells (standard cells and taps, um2)
     - 21,817 (3,931.9)
     - 22,313 (3,970.9)

The ECO session read hold as closed after its repair (+8.0 ps), but after
legalization and routing 16 ps remain at both corners: the repair judged
the changed nets by a placement estimate. The setup paths left are the
cluster inputs into the stations' credit registers. The worst slew is the
test enable of ``clone_1_u_fill.u_input_gate.u_icg``, on the scan_en net.
``repair_design`` left it alone, and we have not found out why; the net is
held by case analysis, which repair may pass over. It needs a buffer
inserted by hand.

Sign-off
--------

``signoff run signoff/gurk_tlb.toml --only lock,design,grid,parasitics,corners,slack,electrical
-j 4 --out build/signoff/gurk_tlb_eco`` on this database gave SIGNOFF FAIL, with lock, design,
parasitics and corners passed, slack and electrical open on their pending rows, and grid failed
only on the pending row for the trunk buffers' supplies, which had nothing left to mark, so the
row was removed: the finishing stage's fix connected them::

  fail setup/func/SS: -0.045061 ns, cluster_req_valid[1] to g_port[1].u_req_station.credits_q[0]_reg/D;
       10 of 11592 endpoints miss, by 0.2287 ns in all
  fail hold/func/SS: -0.010337 ns, cluster_req_data[317] to g_port[5].u_req_station.skid_q[37]_reg/D;
       2 of 11533 endpoints miss
  fail hold/func/FF: -0.014029 ns, same path; 20 of 11533 endpoints miss, by 0.05948 ns in all
  fail slew/func/SS: 2 pins over; worst clone_1_u_fill.u_input_gate.u_icg/SE 0.6667 ns, input522/Y 0.3203 ns

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before the ECO
     - After the ECO
   * - setup at SS (ps), endpoints missing
     - -53.7, 10
     - -45.1, 10
   * - hold at SS (ps), endpoints missing
     - -16.1, 53
     - -10.3, 2
   * - hold at FF (ps), endpoints missing
     - -20.7, 193
     - -14.0, 20
   * - pins over the slew limit at SS
     - 12
     - 2

Sign-off reads setup 8 ps worse than the flow here too.

Not run
-------

drc and lvs.
