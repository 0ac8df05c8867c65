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
