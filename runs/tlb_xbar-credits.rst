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
