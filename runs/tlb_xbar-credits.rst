Crossbar partition with the response-credit rule
================================================

The response-credit rule (a request keeps its credit from grant to response, commits 1df6bc2 and
cd44886) and the new port budgets (a third of the period on the partition's side, commit
e761df3) changed the crossbar partition's RTL and constraints, so it was laid out again from
synthesis. This record covers its fifth build, from commit cd44886, at the pinned thread counts
(four for placement and the tree, eight for routing and the ECO).

Outline
-------

Removing the retry lists shrank the synthesized area with the SRAM from 8,689.6 to 8,477.2 um2,
and the square at 46% dropped one grid step, from 139.32 to 137.16 um (18,813 um2, below the
die-area goal of 19,020 to 19,800 um2). The review of the credit rule then asked for ten places
in each port's response buffer (design review, C1), which brought the area to 8,751.8 um2 and the
outline back to 139.32 um at 46.2%, inside the goal. The top's floorplan, which follows the
partitions' outlines, is therefore unchanged (425.52 um).

Placement
---------

Three placements of the eight-place RTL were compared on global routes before the buffer grew,
each in a build folder of its own with the same synthesized netlist. Every one had its worst
path from the miss queue's head pointer (``u_mmt.u_queue.head[4]``) through the 8:1 and 4:1
selection of the head word and the bank fold into ``popped_q``, a path that the placement
estimate met.

.. list-table:: Global routes after placement
   :header-rows: 1

   * - Placement
     - WNS at SS (ps)
     - TNS (ps)
   * - 137.16 um, third of the period at the ports
     - -115.4
     - -61,809
   * - 139.32 um, third of the period at the ports
     - -108.9
     - -14,083
   * - 137.16 um, quarter of the period at the ports
     - -105.2
     - -17,604
   * - fifth build: ten places, 139.32 um, third of the period
     - -122.6
     - -7,380

Tree and routing
----------------

The tree stage took 58 minutes and met setup and hold on placement estimates (setup +5.1 ps at
SS, hold +9.5 ps at FF) with 10,534 hold buffers (7.69% of the cell area) and 98.7 ps of
register skew at SS, the SRAM clocked 46.4 ps ahead of its drivers at SS. The routing stage took
109 minutes. Its global route had no overflow and read -311.6 ps before repair, with the queue
head's select lines on 54 and 56 loads behind two buffers; its detailed route ended with 3
markers. From ``build/tlb_xbar/route_report.txt``::

    Global route
      SS  setup WNS   -311.6 TNS   -67836.2   hold WNS    -71.7 TNS    -1168.5
      FF  setup WNS      0.0 TNS        0.0   hold WNS    -92.5 TNS    -9253.3
    Global route, after repair
      SS  setup WNS   -253.3 TNS    -6508.6   hold WNS      0.0 TNS        0.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS    -30.9 TNS     -495.1

ECO
---

On the routing stage's extracted wires the ECO stage started at -216.0 ps (the walk register
``u_mmt.u_walk.walk_data``), repaired setup to +5.2 ps and hold to +6.0 ps with 1,205 hold
buffers, and routed every net again from a new global route, which read -149.2 ps before its
repair and -13.2 ps after (one endpoint, ``result_q[251]``), hold +6.0 ps.
Its detailed route ended with 5 markers after 64 iterations. The whole ECO stage took about 100
minutes at eight threads beside a CI run. From ``build/tlb_xbar/eco_report.txt``::

    New global route of every net, before its repair
      SS  setup WNS   -321.0 TNS   -18954.4   hold WNS      0.0 TNS        0.0
    New global route, after its repair
      SS  setup WNS    -12.5 TNS      -63.3   hold WNS      0.0 TNS        0.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS      0.0 TNS        0.0
    Detailed route violations: 5

Finishing and threshold swaps
-----------------------------

Routed and extracted, the finished layout read setup -71.8 ps at SS (the compare stage's match
register ``u_mmt.u_process.c2_match``) and hold -33.9 ps at FF. The threshold swaps put 641 cells
on the setup paths into SLVT and 444 hold buffers one threshold slower. From
``build/tlb_xbar/swap_report.txt``::

    After threshold swaps
      SS  setup WNS     -4.8 TNS       -4.8   hold WNS      0.0 TNS        0.0
      FF  setup WNS      0.0 TNS        0.0   hold WNS    -29.5 TNS     -145.2
    SLVT 8948 of 67119 cells (13.33%)

The hold misses are all into the decision stage's registers (``u_mmt.u_process.c2``) from the
readout's fetch register. Their clock leaf (``clock_leaf_126_buffer``) reaches them at 278 ps at
FF, against about 140 ps for the registers around them, and 383 ps at SS, so the short paths
from the fetch register fail hold. Where that lateness comes from (the ECO's balance of the
routed tree or the tree stage) was not found in this session.

.. list-table:: Fifth build against the third
   :header-rows: 1

   * - Figure (the flow's own reports)
     - Third build, after swaps
     - Fifth build, after swaps
   * - setup at SS
     - -56.4 ps
     - -4.8 ps (1 endpoint)
   * - hold at FF
     - about -6 ps
     - -29.5 ps (c2 registers)
   * - SLVT share of cells
     - 12.84%
     - 13.33%
   * - detailed-route markers
     - 0
     - 5

Own checks
----------

``make -k clock-targets-tlb_xbar area-targets-tlb_xbar scan-shift-tlb_xbar CHECK_THREADS=4`` on
the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - register clock arrivals
     - 217.4 to 383.1 ps at SS (skew 165.6 ps), 132.4 to 278.3 ps at FF (145.9 ps), against
       80 ps: fail; the tree stage had left 98.7 ps at SS, with the latest register at 283.6 ps
   * - parking SRAM ahead of its 357 drivers' mean
     - 55.7 ps at SS (fail, 30 to 50 ps), 45.1 ps at FF
   * - hold buffers, SLVT
     - 13,192 buffers, 9.42% of the cell area; SLVT 13.33% of 67,119 cells: pass
   * - utilization
     - 46.16% as sized, 48.93% placed, 56.37% final: pass
   * - scan shift
     - 20 chains, 12,560 flops, longest 628: pass

The late registers are the same as those of the hold misses, so the next step is to find what
moved their leaf by about 100 ps after the tree stage.

Not run: the whole sign-off of the fifth build, and the top and the flat run on its views. The layout picture is ``runs/tlb_xbar-credits.png``.
