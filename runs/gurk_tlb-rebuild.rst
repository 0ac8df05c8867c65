Top rebuilt on the one-tree crossbar partition
==============================================

The top had not been rebuilt since commit a3f976f (late select for the cluster's valid in the
stations, edge bumps, the ECO's hold buffers kept out of its setup repair); its last whole run was
that of commit 114e3b0. This record covers its rebuild of 2026-12-24 from the floorplan on the
partitions' current views: the bank of its recorded SIGNOFF PASS and the crossbar partition of its
recorded run on the one-tree layout after the ECO stage of commit 2080aeb (SIGNOFF FAIL, 26
passed, runs/tlb_xbar-tree.rst). The crossbar partition's ECO stage of commit 4b2ccdf
(runs/tlb_xbar-reroute.rst) came later and is not under this top.

The crossbar partition's tap wire
---------------------------------

The first route of commit ab3c629 read, at global route before repair (``make top-final``, a
probe session on the same tree-stage database with the routing stage's settings)::

  SS  setup WNS   -260.9 TNS   -38052.3   hold WNS    -20.4 TNS    -1369.0
  FF  setup WNS     -4.1 TNS       -4.1   hold WNS    -85.3 TNS   -58267.5

The hold misses were station registers into the crossbar partition, and the capture side showed
the cause::

     1   42.9    7.6   20.7  162.7 ^ clock_tap_u_xbar_buffer/Y (BUFx16f_ASAP7_75t_L)
               354.0  117.5  280.2 ^ u_xbar/clk (tlb_xbar)

117.5 ps of wire and a 354 ps slew at FF from the tap buffer to the partition's pin. The tap
buffer stood at (126.3, 208.9) um, 85 um west of the pin at (211.0, 211.0) um, which lies 68 um
inside the partition's outline on M5. The global guide of ``clock_tap_u_xbar`` ran north on M2
and M3 to y = 282 um, east on M6 to x = 204 um, and south on M7 to the pin: about 250 um. No M6
row over the partition was free for the straight wire; this is the detour that commit a3f976f
had seen with the station fences, back on the placement of the late select's netlist.

The H-tree's node search took its candidates in the order of its grid, westmost first, so the
single tap of the crossbar partition got the westmost free point 87 um from its pin. Commit
e4c3c2e takes, for a branch with a single tap, the free point straight south or north of the pin
first, so that the last wire runs up M7. The tree stage then put the nodes at (288.3, 130.6) and
(211.1, 124.2) um. Global route before repair, same stage otherwise::

  SS  setup WNS   -162.3 TNS   -15122.6   hold WNS    -20.5 TNS    -1246.2
  FF  setup WNS      0.0 TNS        0.0   hold WNS    -22.7 TNS    -2341.9

Taps at the tree stage (placement estimate): SS u_bank0 339.0, u_bank1 337.3, u_bank2 337.1,
u_bank3 338.8, u_xbar 332.0 ps (spread 7.0 ps); FF 237.7, 236.0, 235.9, 237.7, 231.3 ps.

Routing stage
-------------

Global route after repair::

  SS  setup WNS    -95.2 TNS     -193.2   hold WNS      0.0 TNS        0.0
  FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0

The setup misses left are long wires that repair did not break: ``scan_in[26]`` into
``u_bank3/scan_in[2]`` (one ``BUFx16f`` driving 82.8 fF, 627 ps of wire, 1,887 ps of slew at the
bank's pin on global-route parasitics) and ``u_registers.address_q[0]`` into the sequencer's
state (two ``BUFx16f`` wire repeaters of 76 and 109 ps). The detailed route ended with 0 markers
after its passes (5,864, 642, 360, ..., 1, 0).

ECO stage and its parasitics
----------------------------

The ECO stage (flow/eco_gurk_tlb.tcl of commit ab3c629) read the routed top on its extracted
parasitics, balanced the taps (BUFx12 delay buffers on the u_bank2 and u_bank3 taps, spread 18.7
to 11.6 ps at SS) and repaired. Its report::

  Routed top, extracted parasitics
    SS  setup WNS    -13.5 TNS      -56.5   hold WNS    -11.3 TNS     -132.0
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -21.0 TNS    -1308.6
  After the tap balance, ports timed as at sign-off
    SS  setup WNS    -12.5 TNS      -53.5   hold WNS    -12.2 TNS     -166.8
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -20.4 TNS    -1206.5
  After repair
    SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
    FF  setup WNS      0.0 TNS        0.0   hold WNS    -22.4 TNS    -2878.3

Its hold repair had ended at +8.0 ps (929 hold buffers, 1,119 endpoints). Run again with setup
repair first and hold repair last (commit 6745dee), the stage gave the same figures. A probe
session on the same database, cut after the hold repair, reported at each step::

  right after hold repair                 SS setup -38.5  FF hold  +8.0
  after legalization                      SS setup -38.5  FF hold  +8.0
  after reading the extracted SPEF again  SS setup +10.5  FF hold -22.4
  placement estimate on every net         SS setup -21.5  FF hold  -2.7

The worst hold path after the SPEF was read again (``cluster_req_data[440]`` into a request
station's skid register) had no new buffer: the repair had judged it on other parasitics than
the extracted ones. The stage's parasitics procedure made a placement estimate and read the SPEF
over it; the repair then evidently re-estimated more nets than those it changed. A second probe
with the SPEF alone (no estimate) read::

  right after hold repair                 SS setup  +9.1  FF hold  +8.0
  after reading the extracted SPEF again  SS setup  +6.0  FF hold  +8.0

Commit 5d265ca made the ECO stages (top and partitions) read the SPEF alone; new and changed
nets then carry no wire until routed. The top's ECO stage run on it in a separate build folder
(same routed database, 0 router markers) read +6.0 ps at SS and +8.0 ps at FF after repair. Its
sign-off is in the last section: it came out worse, and commit aa89130 reverts it.

Whole sign-off
--------------

``signoff run signoff/gurk_tlb.toml --out build/signoff/gurk_tlb -j 6 --record`` in the main
checkout on the top of commit 6745dee (started 16:51, 76 minutes)::

  OPEN  electrical   slew/func/SS: 6 pins over; worst input520/Y 0.374 ns, wire4713/A 0.3352 ns (at most 0.32); 1 pin at TT and FF
  OPEN  slack        setup/func/SS: -0.018398 ns, cluster_req_data[81] to g_port[1].u_req_station.main_q[57]_reg/D; 4 of 11596 endpoints
                     hold/func/TT: -0.002149 ns, cluster_req_data[124] to g_port[2].u_req_station.skid_q[12]_reg/D; 1 endpoint
                     hold/func/FF: -0.007056 ns, cluster_req_data[427] to g_port[7].u_req_station.skid_q[35]_reg/D; 42 endpoints
  OPEN  routing      rules/Metal_Spacing/M6: 9, rules/Metal_Spacing/M7: 3 (clock nets)
  OPEN  ir           drop/VDD: 3.4256 % (at most 2), 24 mV at u_bank1 (70.932, 138.78)
                     drop/VSS: 3.9331 % (at most 2), 27.5 mV at u_bank1 (70.74, 138.78)
  OPEN  levels       tlb_xbar: build/signoff/tlb_xbar/report.json says FAIL
  PASS  clocks (port skew 35.2 ps at SS, 15.9 ps at TT), drc, lvs, power (183.3 mW), the function checks and the rest
  SIGNOFF OPEN gurk_tlb (not signed off): 24 passed; open: routing, ir, slack, electrical, levels

Against the top of commit 114e3b0: setup at SS -18.4 ps on 4 endpoints (was -49.5 ps on 15,
the late select in the stations); hold at FF -7.1 ps on 42 (was -6.8 ps on 37), now 41 of them
``cluster_req_data`` into the request stations' skid registers; slew 6 pins (was 2); spacing
markers 12 (was 11); IR as before, at the partitions' centre nodes.

The IR check's own voltage file (build/signoff/gurk_tlb/ir/VDD.voltage.csv and VSS.voltage.csv)
lists each partition as one instance terminal on M1 at its centre, for example::

  u_bank1,VDD,M1,70.9320,138.7800,0.676021
  u_bank1,VSS,M1,70.7400,138.7800,0.027532
  u_xbar,VDD,M1,211.7640,211.1400,0.687119

and its worst node on each net is that of ``u_bank1``; the ``gurk_tlb:ir`` row keeps its 'tool:'
reason with these lines. The own stand-in (``make ir-partitions``) was not run on this top.

Own checks on the rebuilt top
-----------------------------

``make top-taps``, ``make ir-partitions`` and ``make -k checks`` on the top of the whole sign-off
above and the partitions under it (build/checks/logs, 2026-12-24, after the sign-off):

- Taps (runs/gurk_tlb-taps.rst, written by ``make top-taps``): SS u_bank0 314.3, u_bank1 314.0,
  u_bank2 322.6, u_bank3 321.0, u_xbar 302.5 ps, spread 20.2 ps (FAIL, limit 20); FF spread
  10.3 ps. The ECO stage's tap balance had read 11.6 ps at SS with the nets of its two new delay
  buffers not yet routed. ``make checks`` reads 20.3 ps on the same layout.
- Clock targets: insertion 547.1 ps at SS (limit 595), the top's own registers at most 504.2 ps;
  neighbouring port registers at most 93.9 ps apart at SS (the top and ``u_xbar``), the banks and
  ``u_xbar`` 47.0 to 52.3 ps, 86.3 ps at FF: pass, where the top of commit 114e3b0 read 102.7 ps.
- Flat timing: func SS setup -18.4 ps on 5 endpoints (the top's sign-off reads -18.4 ps on the
  same cluster inputs), func and shift FF hold -10.4 ps on 394 endpoints (worst
  ``g_port[5].u_req_station.main_q[11]`` into ``u_xbar/g_port[5].u_port.g_entry[1].data_q[11]``),
  shift SS pass. On the top of commit 114e3b0: -51.0 ps and -16.4 ps on 1,423.
- Scan shift: 8, 20 and 61 chains (24,017 flops through both partitions): pass.
- Areas: hold buffers bank 7.71%, crossbar partition 5.87%, top 7.72%, block 6.79%; SLVT bank
  2.92%, crossbar partition 5.65%, top 1.15%, block 3.96%: pass.
- IR stand-in, each partition's current on its pins: VDD 1.35%, VSS 1.05% (limit 2%): pass.

Sign-off of the ECO on the SPEF alone
-------------------------------------

``signoff run signoff/gurk_tlb.toml --out build/signoff/gurk_tlb -j 8 --record`` in the separate
checkout of commit 5d265ca (started 18:08), on the top whose ECO stage read the SPEF alone::

  OPEN  electrical   slew/func/SS: 13 pins over; worst input520/Y 0.3739 ns, wire4709/A 0.3676 ns (at most 0.32)
  OPEN  slack        setup/func/SS: -0.022176 ns, cluster_rsp_ready[5] to g_port[5].u_rsp_station.count_q[1]_reg/D; 11 endpoints
                     hold/func/SS: -0.006553 ns, cluster_req_data[428] to g_port[7].u_req_station.skid_q[36]_reg/D; 2 endpoints
                     hold/func/TT: -0.009973 ns; 5 endpoints
                     hold/func/FF: -0.013775 ns, the same path; 13 endpoints, 0.0503 ns in all

Against the whole sign-off above (estimate under the SPEF): setup -22.2 ps on 11 where it was
-18.4 ps on 4; hold at FF -13.8 ps on 13 (0.050 ns in all) where it was -7.1 ps on 42
(0.107 ns); a new hold miss at SS; 13 slew pins where there were 6. The stage's own figures
agreed before and after reading the SPEF again, but its repairs judged every new and changed net
without wire, so the routed layout moved away from them. The change was reverted; the scripts
at the revert equal those of commit 6745dee, whose CI passed. That the repair judges other
parasitics than the extracted ones stays the open cause of the ECO's hold figure.
