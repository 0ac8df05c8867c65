Crossbar partition rebuilt with the swap stage's 5 ps margin, and the top's first stages on it
=============================================================================================

This record covers the runs of 2026-12-28 on the machine of 2026-12-27 (Xeon at 2.0 GHz, 15
cores), whose build folder came back with the bank signed off and the crossbar partition
rebuilt through routing (runs/gurk_tlb-constants.rst). Every figure below is from the committed
files of commit 47a1733, with the sign-off configuration change named at the end.

Crossbar partition: ECO, finishing, swaps and views
---------------------------------------------------

``make -j2 xbar-final xbar-views bank-final bank-views`` found every bank stage and the
crossbar partition's stages through extraction unchanged and ran the partition's ECO stage
(154 minutes at eight threads, 30.3 GB; 76 minutes in the seventh build's record), finishing
(5 minutes), threshold swaps (7 minutes), GDS, picture and the three views. The ECO stage
repeated the seventh build's report line for line; from ``build/tlb_xbar/eco_report.txt``::

    Register clock latency after 97 delay buffers taken back and 2 added; SS 222.8 to 256.0 ps, mean 237.5 ps; FF 131.7 to 158.3 ps, mean 145.9 ps, 15088 registers
    New global route, after its repair
      SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack      3.1, worst hold slack     19.3
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    114.8, worst hold slack      5.9
    Detailed route violations: 0

Finishing read setup -23.5 ps at SS and hold +2.4 ps at FF on the final extraction, as before.
The swap stage now swaps every path under 5 ps of setup slack (commit ee8c8fc). From
``build/tlb_xbar/swap_report.txt``::

    Clock drivers over 68 ps of register clock slew at SS, to SLVT: 9: ...
    Threshold swaps: 166 cells to SLVT, ...
    Hold margin: 45 buffers one threshold slower, ...
    After threshold swaps
      SS  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack      6.0, worst hold slack     16.7
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    113.0, worst hold slack      2.4
    SLVT 8019 of 75421 cells (10.63%)

The same stage before that margin (commit 1e9fcae) had picked 110 cells on the seventh build and
read +1.6 ps, and sign-off then read -2.0 ps on one output (runs/tlb_xbar-leaves.rst).

Own checks
----------

``make -k clock-targets-tlb_xbar area-targets-tlb_xbar scan-shift-tlb_xbar CHECK_THREADS=2`` on
the final database, all passing:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - This build
     - Seventh build
   * - register skew, SS / FF
     - 80 ps
     - 32.8 / 31.8 ps
     - 32.8 / 31.8 ps
   * - latest register from the clock source, SS / FF
     -
     - 278.0 / 175.0 ps
     - 278.0 / 175.0 ps
   * - parking SRAM ahead of its drivers, SS / FF
     - 30 to 50 ps at SS
     - 38.7 / 32.4 ps
     - 38.7 / 32.4 ps
   * - hold buffers, share of cell area
     - under 10%
     - 9.55%
     - 9.55%
   * - SLVT share of cells
     - at most 32%
     - 10.63%
     - 10.56%
   * - utilization as sized / placed / final
     - 46% within one point
     - 45.45% / 47.91% / 55.10%
     - 45.45% / 47.91% / 55.10%
   * - scan shift
     - every chain
     - 20 chains, 15,088 flops
     - 20 chains, 15,088 flops

The layout picture is runs/tlb_xbar-final.png.

Sign-off
--------

``signoff run signoff/tlb_xbar.toml --out build/signoff/tlb_xbar -j 6 --record`` in the
checkout of commit 47a1733, beside the top's placement, tree and routing (97 minutes): SIGNOFF
FAIL, 24 passed. Slack passed, 36 of 36 items, with setup +6.0 ps at SS and hold +2.4 ps at FF
(``setup_slack_ns=0.006041 hold_slack_ns=0.0024``, power 23.87 mW); so did DRC, LVS, IR,
electrical, equivalence, RTL, bench, coverage, gate simulation, mutants, crossings and the
die-area goal. The four checks that read the constraint audit of the SS corner failed because
that audit had not finished within the tool's hour::

    ERROR sdc          0 of 1 items passed, 5799 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions   (the same)
    ERROR clocks       (the same)
    ERROR constrained  (the same)
    SIGNOFF FAIL tlb_xbar (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

On the machine of the seventh build's record the whole run took 45 to 48 minutes. The
partition's sign-off configuration now gives every tool three times the hour (``patience = 3``,
as the top's has). A second whole run with that setting, started at 07:02 at seven threads,
had passed 23 checks by 08:18 (slack, DRC, LVS, IR, power, routing, gate simulation and
mutants among them), while its two audits (func and shift at SS) had written 1,195 of 2,399
ports of their last phase at about 37 ports a minute. That run was stopped with the session,
so it has no verdict: the crossbar partition is not signed off yet, and its whole sign-off is
the first step of the next session.

Top on these partitions
-----------------------

``make top-final`` on the routed views of both partitions (the bank's of 2026-12-27, the
crossbar partition's above), beside the crossbar partition's sign-off runs: floorplan (11 s),
grid (69 s), placement (4 minutes), scan (1 minute), tree (10 minutes), routing (116 minutes at
eight threads, 12.9 GB) and extraction. The tree stage, from ``build/gurk_tlb/cts_report.txt``::

    Trunk: 351.9 um from the pin at (5.0 0.1) to the root at (218.1 140.9), 3 buffers and the root
    Top registers at SS: hung on clock_root with 0 delay buffers, mean 508.9 ps, against 517.4 ps for the partitions' port registers
    Tree built
      SS: taps u_bank0 346.4, u_bank1 346.3, u_bank2 344.4, u_bank3 346.2, u_xbar 342.3; spread 4.1 ps; top registers 497.3 to 530.3 ps, mean 508.9 ps, over 4810
      FF: taps u_bank0 244.1, u_bank1 244.1, u_bank2 242.4, u_bank3 244.1, u_xbar 240.1; spread 4.0 ps; top registers 299.1 to 334.1 ps, mean 320.4 ps, over 4810
    After hold repair
      SS  ... worst setup slack     10.4, worst hold slack      7.5
      FF  ... worst setup slack    161.4, worst hold slack      4.9
    Hold buffers: 1998 cells, 145.7 um2 of 3200.9 um2 standard-cell area (4.55%)

The routing stage, from ``build/gurk_tlb/route_report.txt``::

    Global route
      SS  setup WNS   -293.9 TNS   -46381.6   hold WNS    -26.7 TNS     -481.8
    Global route: 0 congested grid cells
    Global route, after repair
      SS  setup WNS    -43.2 TNS     -224.8   hold WNS      0.0 TNS        0.0
            worst setup slack    -43.2, worst hold slack      8.6
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
            worst setup slack    148.8, worst hold slack      4.9
    Detailed route violations: 0

``make top-taps TOP_TAPS_REPORT=/tmp/taps_route.rst`` on the routed database and its
extraction, before the ECO stage's tap balance (TAPS PASS)::

    SS: u_bank0 314.7, u_bank1 315.5, u_bank2 299.0, u_bank3 299.7, u_xbar 311.7 ps; spread 16.5 ps
    FF: u_bank0 224.4, u_bank1 224.9, u_bank2 211.3, u_bank3 212.1, u_xbar 221.9 ps; spread 13.5 ps

The crossbar partition's latest register lies 278.0 ps at SS from its clock source, about
21.7 ps of it the driving cell's step that the tap replaces (runs/tlb_xbar-latency.rst), so its
tap at 311.7 ps puts that register near 568 ps from the ``clk`` pin, against the limit of
595 ps. That is an estimate from the two figures; the flat check has not run on this top.

The top's first ECO round started after extraction and was stopped after about one minute:
routing ran three times as long as in its records on the earlier machine (38 and 39 minutes,
runs/gurk_tlb-route.rst and runs/tlb_xbar-places.rst), where a round of the ECO took 37 to 52 minutes, so the round would
have run about two hours here, past the end of the session. Its second round, finishing, GDS, the
top's whole sign-off, the flat run and the routed checks have not run on this top.
