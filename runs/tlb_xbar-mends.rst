Crossbar partition on the mended table
======================================

The miss-merge table's set hold, answer rule and per-bank throttle changed the crossbar
partition's RTL, so it was laid out again on a new machine with an empty build folder. The first
two builds stopped early (runs table: 48 global-route overflows at density 0.62, then a stand-in
sink that the tree builder left without a net). This record covers the third build, from the
placement of commit 578c22b with the scripts of commit 39f359c, and the two ECO stages run on
its routed database.

Tree and routing
----------------

The tree stage took 51 minutes at four threads and left setup -37.2 ps at SS, hold -19.4 ps at
FF and 91.5 ps of register skew at SS. Global routing had no overflow. It read -332.2 ps at SS
before its repair and -69.4 ps after (hold -37.2 ps at FF). The routing stage took 86 minutes
at eight threads, and its detailed route ended with one marker.

The worst path before the routing repair was the answer compare: the fill key in
``u_fill.in_data_q`` against the 16 stored keys, an OR over the 40 bits and the 16 entries, into
the answer marks (``u_mmt.u_answer``). The stored keys form a strip of 640 registers along the
south edge (x = 48 to 112 um), the fill input registers lie along the same edge behind their
pins, and the marks sit at the east side (x = 114 to 119 um, y = 36 to 51 um), so the key's
fanout and the OR tree both cross most of the partition.

First ECO: every net routed again
---------------------------------

The ECO stage (scripts of commit 39f359c) repaired on the routing stage's extracted wires and
read -73.8 ps at SS and -30.6 ps at FF on its own estimates. It then routes every net again from
a new global route, which this partition needs because its incremental route never converged.
Routed and extracted, setup came out at -234.3 ps at SS, with slews up to 739 ps::

    Routed, extracted parasitics
      SS  setup WNS   -234.3 TNS   -17594.3   hold WNS      0.0 TNS        0.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS     -9.1 TNS     -299.0

The new route had given nets other topologies than the repairs were judged on. Comparing the
two SPEF files, 64 nets came out more than 10 fF heavier. The key bit behind the worst path
(``net13017``, a BUFx5 driving twelve comparators over about 36 um) went from 25.5 fF to
45.2 fF, and its far pins saw 738 ps of slew.

Second ECO: repair on the new global route
------------------------------------------

Commit 582f10e gives the new global route the routing stage's repair on its own parasitics
(slew, setup, then hold with SLVT buffers) before the detailed route. From
``build/tlb_xbar/eco_report.txt``::

    New global route of every net, before its repair
      SS  setup WNS   -196.7 TNS    -7819.9   hold WNS      0.0 TNS        0.0
    New global route, after its repair
      SS  setup WNS   -108.3 TNS    -3468.7   hold WNS      0.0 TNS        0.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS    -11.0 TNS    -2017.5

The stage took 71 minutes and routed to 0 markers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - first ECO, routed and extracted
     - -234.3
     - -17,594
     - -9.1
   * - first ECO, after the threshold swaps
     - -155.8
     - -9,726
     - -6.0
   * - second ECO, routed and extracted
     - -138.8
     - -8,065
     - -8.7
   * - second ECO, after the threshold swaps (SLVT 12.84% of cells)
     - -56.4
     - -5,304
     - -4.0

Sign-off
--------

``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 4 --record`` on the
second ECO's layout (commit 582f10e, 66 minutes)::

    OPEN  slack        fail setup/func/SS: -0.051414 ns, bank_result_data[118] to result_q[118]_reg/D; 336 of 24516 endpoints miss
                       fail output_setup/func/SS: -0.005091 ns, u_fill.g_out[2].data_q[35]_reg/QN to bank_fill_data[375]; 7 endpoints
                       fail hold/func/FF: -0.005778 ns, port_req_data[290] to g_port[5].u_port.g_entry[2].data_q[0]_reg/D; 116 endpoints
    OPEN  electrical   fail slew/func/SS: 22 pins over; worst _67755_/A 0.4598 ns (at most 0.32)
    FAIL  clocks       fail slew/func/TT: 122.21 ps (at most 60), u_mmt.u_table.g_entry[0].stored_key[19]_reg/CLK; 220 of 11914 pins over
    FAIL  goals        fail die_area_um2/max: 19410 (at most 19190)
    SIGNOFF FAIL tlb_xbar (not signed off): 24 passed; failed: clocks, goals; open: slack, electrical

DRC, LVS, routing, IR drop, equivalence, crossings, gate-level simulation, bench, coverage and
mutants pass. The failing setup endpoints, read with our own script on sign-off's netlist and
SPEF at SS, are nearly all port inputs::

    209 port_req_data -> g_port.u_port.g_entry.data_q_reg/D
     90 bank_result_data -> result_q_reg/D
     10 fill_data -> u_fill.in_data_q_reg/D
      8 u_fill.in_data_q_reg/QN -> u_mmt.u_answer.g_bank.mark_reg/D
      5 u_fill.g_out.data_q_reg/QN -> bank_fill_data

The input registers sit far from their pins, and the hold chains that FF needs come on top of the
wire, so the inputs' quarter of the period runs out. Against the layout on the RTL before the mends (commit f6ede9b), setup is worse
(-51.4 ps on 336 endpoints, was -27.4 ps on 168) and hold better (-5.8 ps on 116, was -12.6 ps
on 238).

The clock slew miss is new. The worst pin's gate copy (``gated_clone_141_1``, an ICGx5 feeding
18 stored-key registers over 43 um) drives a net that was 19.6 fF after the routing stage and
25.4 fF after the ECO's new route, among the new hold buffers. Commit 849e10e keeps the clock
tree's routed wires through that route wherever its pins and cells did not change.

The die area follows from the requirements' 46% utilization of the synthesized scan netlist,
taps and SRAM. The mends grew the scan netlist to 8,334.9 um2, so the square is one grid step
larger (139.32 um, 19,410 um2) than the outline that the area goal was set from (137.16 um).
At 137.16 um the partition would start at 47.4% instead, outside the 46% within a point. The
goal is on the pending list with that reason.

Answer marks one cycle later
----------------------------

The answer mark is only read when its fill's done comes back from the bank, several cycles after
the fill leaves the partition. Branch ``answer`` (commit 5799f27) writes it one cycle after the
fill passes the table, from registers, with an RTL assertion that no fill done reads a mark that
is not yet written; the bench passes 12 of 12. Placed and estimated on global routes, setup at SS
went from -212.8 ps (TNS -45,190 ps), the answer compare, to -48.4 ps (TNS -11,190 ps), on a
lookup-to-parking path. The branch is merged (commit 0bc7624); the layout above is on the RTL
before it.

A fourth build on that RTL, with the ECO that keeps the routed tree, runs in a build folder of
its own (placement at four threads, the tree stage 67 minutes at four threads). Against the
third build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Third build
     - Fourth build
   * - after the tree, setup at SS / hold at FF (ps)
     - -37.2 / -19.4
     - -12.9 / -19.6
   * - register skew after the tree, SS (ps)
     - 91.5
     - 77.3
   * - global route before repair, setup at SS (ps)
     - -332.2 (answer compare)
     - -148.2 (table state into ``u_fill.out_valid_q``)
   * - global route after repair, setup at SS / TNS / hold at FF (ps)
     - -69.4 / -2,116 / -37.2
     - -39.6 / -1,767 / -37.5

Its detailed route, ECO and sign-off had not run when this record was written.

Port registers at their pins (tried, not kept)
----------------------------------------------

Bank result registers sat about 100 um from their pins (98.9 ps of wire into ``result_q[118]``
at SS). A placement trial on the ``answer`` RTL held every register that a data port reaches
through buffers alone (3,671 of them) in rows beside its pin during global placement. The first
form, with registers stacked on one another, stopped the placer (GPL-0305, divergence). Packed
into legal rows, it placed, but global routing at placement then read -119.8 ps (TNS
-33,088 ps, the per-bank throttle into the port registers) and 17 congested cells, against
-48.4 ps and none without it, so it was not kept.
