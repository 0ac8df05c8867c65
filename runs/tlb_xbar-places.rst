Crossbar partition with sixteen response places
===============================================

Each port's response buffer now has one place for each of its 16 parking words (commit
77302d3), so the crossbar partition was laid out again from synthesis. This record covers its
sixth build, from commit cbf4f1a, at the pinned thread counts (four for placement, eight for the
tree, routing and the ECO).

Outline
-------

The six extra places of each port's buffer add 2,304 gated flops, and the response paths now
hold 6,904 flops. The synthesized scan netlist with taps and the SRAM grew from 8,751.8 to
10,018.4 um2, and the square at 46% from 139.32 to 150.12 um (22,536 um2). That is outside the
die-area goal of 19,020 to 19,800 um2, which is on the pending list with this figure. The top
follows from the outlines and grows from 425.52 to 436.32 um. The bank's pins keep their pitch
of 0.135 um, and its floorplan database came out byte-identical, so the bank is not laid out
again.

Placement
---------

On the first placement of the 16-place RTL the global route read -75.3 ps at SS, on the known
path from the miss queue's head pointer (``u_mmt.u_queue.head[4]``) through the 32:1 selection
of the head word and the bank fold into ``popped_q``. Each slot now stores the bank that wrote it
(commit c75ab06), and the pop compares those two bits. The next placement met setup on its own
estimate, and its global route read -48.2 ps, on the allocator's lookup select from the ports'
arrival registers (``g_port[1].u_port.arrival_bank_q[1]`` into ``g_lookup[3].u_lookup.lookup_q``).

.. list-table:: Placement, from ``build/tlb_xbar/place_report.txt``
   :header-rows: 1

   * - Placement
     - WNS at global route (ps)
     - TNS (ps)
     - Utilization
   * - fifth build, ten places, 139.32 um
     - -122.6
     - -7,380
     - 48.8%
   * - sixteen places, 150.12 um
     - -75.3
     - -4,674
     - 47.9%
   * - sixteen places, bank stored in the queue slots
     - -48.2
     - -4,503
     - 47.9%

Clock tree
----------

The fifth build's decision-stage registers came about 100 ps after the mean once routed, behind a
leaf buffer that hung on a tree net 34 um away. Two trees of the new placement were built as far
as the SRAM's clock, each in a scratch folder, and read again with a clock wire fitted to the
fifth build's extraction (29 ohm and 0.182 fF per um over its 1,764 clock nets, against M5's 19.3
ohm and 0.172 fF). The stock tree gave 77.4 ps of register skew at SS on that wire, a tree with
leaf clusters of 30 um instead of 50 gave 91.7 ps, so the tree stage was left as it was. The late
group is handled in the ECO stage instead, which now moves a group that stays late after the
balance to a tree net nearby (commit cbf4f1a).

The tree stage took 42 minutes. From ``build/tlb_xbar/cts_report.txt``::

    Register groups before balancing
      SS: 991 groups, 15088 registers, earliest 222.2, 5% 236.0, mean 256.8, 95% 298.2, latest 315.1 ps
    Register groups after balancing (2162 delay buffers, targets 293.6 ps at SS and 174.8 ps at FF)
      SS: 991 groups, 15088 registers, earliest 281.2, 5% 284.7, mean 293.9, 95% 301.6, latest 309.1 ps
    After the second hold repair
      SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack      8.1, worst hold slack     23.6
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    137.9, worst hold slack      5.0
    Hold buffers: 13263 cells, 966.9 um2 of 11650.7 um2 standard-cell area (8.30%)
    After repair
      SS: insertion delay 310.6 ps from the source, 296.0 ps from the pin (at 14.6 ps); earliest register 236.3 ps, skew 74.2 ps over 15088 registers

The parking SRAM is clocked 49.3 ps ahead of its drivers' mean at SS, inside the 30 to 50 ps
window by 0.7 ps. The insertion delay grew by 27 ps over the fifth build's tree with the larger
outline and 2,500 more registers. At the top, with the taps 293 to 303 ps from the ``clk`` pin
on its last layout, this leaves little of the 595 ps limit to the latest flop.

Of the 25 latest groups on the scratch tree, 23 hang on clock gates (20 of them copies), and 17
stand behind the one or two delay buffers that the tree stage puts ahead of a clock gate whose
enable arrives late (``clock_gate_delay_*``), ten of them near the east edge (x of 139 to
147 um). The balance then
delays every other group towards the register-weighted 90th percentile of the group means, so
those late enables set the partition's insertion delay. A scratch run of the top's floorplan,
placement and tree on the placed partitions' views put the five taps at 345.6 to 348.8 ps at SS
(the last top's tree read 335.9 to 341.2 ps at the same stage and 292.8 to 303.0 ps routed).

Routing
-------

The routing stage took 62 minutes, against 109 for the fifth build. Its global route had no
congested cell and read -58.8 ps at SS before repair (the fifth build: -311.6 ps), and its repair
met setup and hold on global-route parasitics in 17 minutes. The detailed route ended with no
marker after five iterations. From ``build/tlb_xbar/route_report.txt``::

    Global route
      SS  setup WNS    -58.8 TNS    -4201.9   hold WNS      0.0 TNS        0.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS     -2.7 TNS      -32.3
    Global route, after repair
      SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack      5.1, worst hold slack     20.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    128.7, worst hold slack      0.9
    Detailed route violations: 0

ECO
---

On the routing stage's extraction the registers' clock latency already lay within 35.2 ps at SS
(251.7 to 286.9 ps) and 28.8 ps at FF, against 113 ps at SS on the fifth build. No group was late
enough to move to another tree net. The balance took back 33 delay buffers and added 16, and the
stage repaired setup and hold with 1,656 new cells, routed every net again from a new global route
and repaired that route to +5.1 ps at SS and +5.8 ps of hold at FF. Its detailed route ended with
no marker and no antenna violation. The stage took 79 minutes. From
``build/tlb_xbar/eco_report.txt``::

    Register clock latency before; SS 251.7 to 286.9 ps, mean 268.9 ps; FF 149.1 to 177.9 ps, mean 162.0 ps, 15088 registers
    Late groups moved to a nearer tree net: 0
    Register clock latency after 33 delay buffers taken back and 16 added; SS 253.0 to 282.4 ps, mean 268.4 ps; FF 148.8 to 175.7 ps, mean 161.7 ps, 15088 registers
    New global route, after its repair
      SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack      5.1, worst hold slack     19.4
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    134.0, worst hold slack      5.8
    Detailed route violations: 0

Finishing
---------

On the final extraction the finishing stage read setup -19.0 ps at SS (TNS -69.5 ps) and hold
+0.1 ps at FF, and the threshold swaps moved 71 cells to SLVT and 97 buffers one threshold
slower for hold margin. The swap stage's own report after the swaps reads -432.2 ps at SS and
-251.2 ps at FF. That figure is wrong: the swapped database, loaded afresh with the same
constraints and both corners' parasitics (``report_checks`` in a scratch session), reads setup
+3.2 ps at SS (``g_port[7].u_port.arrival_q`` into ``g_lookup[1].u_lookup.lookup_q[41]``) and
hold +3.1 ps at FF (``port_rsp_data[126]``). The stage times the swapped cells incrementally on
parasitics read before the swaps, and its report after them is not to be trusted; the fifth
build's "after the swaps" figures came from the same report. The stage now reads the parasitics
again before that report. A scratch run of the mended stage on the sixth build's filled database
made the same 71 and 97 swaps and reported setup +3.2 ps at SS and hold +3.1 ps at FF after them.

Own checks on the final database, all passing (``make -k clock-targets-tlb_xbar area-targets-tlb_xbar
scan-shift-tlb_xbar CHECK_THREADS=4``):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Sixth build
     - Fifth build
   * - register skew, SS / FF
     - 80 ps
     - 33.6 / 31.3 ps, pass
     - 165.6 / 145.9 ps, fail
   * - latest register from the clock source, SS / FF
     - 
     - 309.6 / 192.1 ps
     - 383.1 / 278.3 ps
   * - parking SRAM ahead of its drivers, SS / FF
     - 30 to 50 ps
     - 47.1 / 31.9 ps, pass
     - 55.7 ps at SS, fail
   * - hold buffers, share of cell area
     - under 10%
     - 9.46%
     - 9.42%
   * - SLVT share of cells
     - at most 32%
     - 10.32%
     - 13.33%
   * - utilization as sized / placed / final
     - 46% within one point
     - 45.45% / 47.91% / 55.22%
     - 46.16% / 48.93% / 56.37%

The scan shift ran through all 20 chains (15,088 flops). The final database holds 75,922 cells
besides 2,673 taps. The layout picture is
runs/tlb_xbar-places.png.

Sign-off
--------

The whole sign-off on the sixth build (``signoff run signoff/tlb_xbar.toml --record``, in the
checkout of commit 0d21487, 41 minutes at eight jobs beside the top's runs) gave SIGNOFF FAIL,
24 passed. Setup and hold pass at every corner and mode (setup +3.2 ps, hold +2.2 ps), and so do
the electrical checks, DRC, LVS, IR, equivalence, gate simulation, mutants and coverage. Slack
and electrical failed only because their pending rows, written for the third build, had
nothing left under them; those rows are removed. Two items stay open:

- clocks: clock slew 88.7 ps at TT against 60 ps at ``g_lookup[1].u_lookup.lookup_q[42]_reg/CLK``,
  80 of 15,088 register clock pins over, in both modes (the third build: 122.2 ps on 220 pins).
  Register skew, port skew and insertion pass. All 80 pins hang on two leaf nets that the
  leaf clustering made large, each behind a BUFx4: ``clock_leaf_7`` with 44 registers (worst
  88.7 ps) and ``clock_leaf_177`` with 36 (82.6 ps), against about 16 for a typical leaf (read
  at TT on the final database and its extraction in a scratch session).
- goals: the die area, 22,536 um2 against 19,020 to 19,800 um2. Its pending row first named the
  figure without its item (``die_area_um2/max``) and did not match; a run of the placement and
  goals checks alone after the fix reads the item as open.

From the run's summary::

    figures: ... die_area_um2=22536 core_area_um2=22213 cell_area_um2=11826 wire_length_um=6.5531e+05 power_mw=24.778 period_ns=0.909 setup_slack_ns=0.0032 hold_slack_ns=0.002197 timed_endpoints=64964
    SIGNOFF FAIL tlb_xbar (not signed off): 24 passed; failed: slack, electrical, goals; open: clocks

Top on the sixth build's views
------------------------------

The top's floorplan follows the outlines and is 436.32 um square. Its floorplan, placement and
tree were run on the sixth build's routed views and the signed-off bank (``make top-cts``). The
tree met setup (+10.0 ps) and hold (+4.2 ps) on placement estimates with 1,974 hold buffers
(4.50% of the top's own cell area). From ``build/gurk_tlb/cts_report.txt``::

    Trunk: 351.9 um from the pin at (5.0 0.1) to the root at (218.1 140.9), 3 buffers and the root
    Top registers at SS: hung on clock_root with 0 delay buffers, mean 520.3 ps, against 522.6 ps for the partitions' port registers
    Tree built
      SS: taps u_bank0 346.5, u_bank1 346.5, u_bank2 344.6, u_bank3 346.4, u_xbar 341.9; spread 4.7 ps; top registers 509.1 to 552.3 ps, mean 521.1 ps, over 4810

The taps come 5 to 6 ps later than on the last top at the same stage (335.9 to 341.2 ps), with a
trunk 5.4 um longer.

The top's routing stage (``make top-route``, eight threads, 39 minutes beside the crossbar
partition's sign-off) had no congested cell, read -222.2 ps at SS before its repair and -47.3 ps
after it, with hold met, and its detailed route ended with no marker. From
``build/gurk_tlb/route_report.txt``::

    Global route, after repair
      SS  setup WNS    -47.3 TNS     -511.5   hold WNS      0.0 TNS        0.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    138.6, worst hold slack      4.9
    Detailed route violations: 0

The top's ECO, finishing, sign-off, the flat run and the routed checks are not run yet.
