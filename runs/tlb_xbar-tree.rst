Crossbar partition: one clock tree for free-running and gated registers
=======================================================================

The crossbar partition's old tree (runs/tlb_xbar-latency.rst) put its latest register 273.9 ps
after the clock pin at SS, routed, against the plan's 200 ps. The gates hung on a feed of their
own, one ``BUFx16f`` beside the pin driving five group buffers up to 92 um away, and about 800
delay buffers and a hold-back buffer then held every other register back to the gated ones. This
record covers the new tree of commit cd84168 (flow/cts_tree_xbar.tcl): the trials at placement
that chose it, and the tree stage that built it.

The tree
--------

- Every clock gate is cloned as before: one ``ICGx5`` copy for each group of about 16 of its
  registers, at the group's centre (615 copies of 159 gates).
- The free-running registers (2,772, all that the clock net still drives once the gates and the
  SRAM are taken off it) are grouped by place in groups of about 16, each behind a leaf buffer at
  its centre (174 leaf buffers).
- The 789 leaves (gate copies and leaf buffers) are the sinks of one tree. The tree builder
  builds to clock pins only, so for the build each leaf is stood in for by a ``DFFHQNx1`` at its
  place; once the tree stands, the stand-ins are taken out and each leaf's clock input takes its
  stand-in's net.
- The leaf buffers' size is chosen from ``BUFx16f``, ``BUFx12``, ``BUFx8``, ``BUFx6f`` and
  ``BUFx4`` as the one that brings the free-running registers' mean nearest the gated ones' at the
  worse of SS and FF: a cell against a cell, which tracks across the corners.
- The clock port drives the tree builder's root buffer (about 1 um from the pin, at the outline's
  centre) and the SRAM clocks' root. There is no hold-back buffer and no feed.
- The late enables' delay buffers, the register balance, the SRAM spine and the repairs follow as
  before (flow/cts.tcl, unchanged for these steps).

The bank keeps its own tree (flow/cts_tree_bank.tcl): with the scripts split, its tree-stage
database came out byte-identical to the one that the old script writes from the same scan
database (``cmp`` of both ``cts.odb`` and both tree reports, run on 2026-12-24).

Trials at placement
-------------------

Each trial ran flow/cts.tcl up to its late enables (tree, leaf sizing, SRAM root) on the scan
database of this session's crossbar partition, with one variant of the tree script, and read the
tree by level (``scripts/clock_trials/run_trial.sh`` and ``tree_levels.tcl``; the first five trials ran
through an equivalent copy of the same cut, and trial C was repeated through ``run_trial.sh`` with
the same figures). Figures are late arrivals at SS on placement parasitics (clock wires on M5),
before the late enables and the balance, in ps from the clock source; the clock pin's step (the
constraints' driving cell) is 14.5 to 15.6 ps.

.. list-table:: Trials (placement estimates, SS)
   :header-rows: 1

   * - Trial
     - Change
     - Leaf buffer chosen
     - Free against gated means
     - Mean register
     - Latest, from the pin
     - Skew
   * - A
     - own root buffer at the pin ahead of the tree builder's; leaves clustered by 12 within 50 um
     - BUFx4
     - 1.9 ps
     - 239.1
     - 242.0
     - 78.0
   * - B
     - as A, no leaf clustering
     - BUFx4
     - 4.2 ps
     - 236.9
     - 248.2
     - 86.1
   * - C (built)
     - as A, without the own root buffer: the port drives the tree builder's root
     - BUFx4
     - 1.9 ps
     - 219.4
     - 222.1
     - 75.7
   * - D
     - as C, clusters within 30 um
     - BUFx4
     - 2.3 ps
     - 222.1
     - 228.9
     - 86.4
   * - E
     - as C, gate copies of 12 registers (800 copies)
     - BUFx4
     - 4.4 ps
     - 221.0
     - 232.6
     - 83.5

Trial C by level (``scripts/clock_trials/tree_levels.tcl``, SS, placement):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Input arrival, mean (least to most)
     - Cell delay, mean (most)
     - Distance from driver, mean (most) um
     - Fanout
   * - 0, the tree builder's root and the SRAM root
     - 2 BUFx16f
     - 14.7
     - 28.6 (31.9)
     - 0
     - 2
   * - 1
     - 4 BUFx16f
     - 52.9 (52.8 to 53.1)
     - 28.5
     - 25.0 (26.1)
     - 2
   * - 2
     - 8 BUFx16f
     - 87.9 (87.3 to 88.5)
     - 35.3 (36.3)
     - 27.8 (30.4)
     - 8.4
   * - 3, leaf clusters
     - 67 BUFx16f
     - 131.7 (124.9 to 138.9)
     - 38.3 (41.7)
     - 18.7 (35.4)
     - 11.8
   * - 4, gate copies
     - 615 ICGx5
     - 174.5 (162.1 to 184.8)
     - 43.1 (55.7)
     - 5.2 (20.5)
     - 14.6
   * - 4, leaf buffers
     - 174 BUFx4
     - 169.4 (161.8 to 183.4)
     - 46.5 (61.2)
     - 7.1 (18.6)
     - 15.9
   * - 5, registers
     - 11,734
     - 219.4 (192.9 to 236.8)
     -
     - 4.1 (22.8)
     -

Every register now hangs five cells below the pin. Its 205 ps from the pin on the mean at SS is
about 40 ps a stage: the leaf clusters drive 12 leaves up to 35 um away, and a gate copy takes
43 ps for its 15 registers. A root buffer of our own ahead of the tree builder's (trial A) cost
26 ps on every register; clusters within 30 um (D) or smaller gate copies (E) gave more leaves
and the tree no fewer levels, and the latest register came 7 and 10 ps later.

Not tried: a faster threshold for the clock cells (the plan keeps the flops and, so far, every
tree in LVT, and the top's taps track the banks' LVT trees across corners), and a tree of our own
above the leaves.

The tree stage
--------------

``make xbar-final xbar-views`` from placement, commit cd84168, tree stage at four threads.
From build/tlb_xbar/cts_report.txt and cts.log:

- One tree for 2,772 free-running registers behind 174 leaf buffers and 8,962 gated registers
  behind 615 gate copies; leaf buffers ``BUFx4`` (means within 1.9 ps).
- Before the late enables and the balance: latest register 222.1 ps from the pin at SS
  (236.8 ps from the source), 138.8 ps at FF.
- Late enables: 38 gates got a ``BUFx4`` ahead of them (32 in the first round, 6 in the second;
  56 on the old tree). Their registers are the latest now.
- Balance: 633 delay buffers (``BUFx2``) in five rounds toward the 90th percentile of the group
  means (229.7 ps at SS, 141.7 ps at FF); the old tree took 810. After it, at SS: earliest
  218.0, 5% 222.2, mean 231.7, 95% 240.4, latest 270.3 ps from the source; at FF 130.6, 134.1,
  139.6, 144.7 and 163.4 ps. (The old tree's routed figures, for comparison at the end of the
  flow: mean 270.0 and latest 295.7 ps from the source at SS.)
- The SRAM clock needs no held-back registers: its fastest form leads its drivers by 128.9 ps,
  and the spine's delay buffers trim that.

The first tree stage on commit cd84168 ended after its hold repair with a Tcl parse error
(``cts.tcl, 766 extra characters after close-quote``): flow/cts.tcl had been changed in the
checkout while the stage ran (commit 3125946), and openroad reads its script as it goes, so the
rest of the run came from the new file at the old offset. Up to that point its report read, at
SS on placement parasitics: setup -47.5 ps on 957 endpoints before repair and +1.4 ps after the
setup repair; hold -78.6 ps (TNS -74.0 ns) before the hold repair, which inserted 7,170 hold
buffers and stopped at -20.5 ps (RSZ-0064). The stage was started again from the same scan
database with the script of commit b531153, whose crossbar partition path differs from cd84168's
only in the SRAM taps' search (no taps weaker than BUFx4, every SRAM judged together).

The tree stage run again (commit b531153) took 49 minutes at four threads and ended as its first
run had up to the hold repair. After its repairs, at SS on placement parasitics: setup -9.9 ps,
and at FF hold -20.4 ps (TNS -7.6 ns); 7,173 hold buffers (5.58% of the standard-cell area);
SLVT 1.54% of cells; latest register 255.6 ps from the pin at SS, 155.1 ps at FF; the parking
SRAM 41.0 ps ahead of its drivers at SS.

Routing
-------

The routing stage (eight threads, 75 minutes, 25.3 GB) routed with no global-route overflow and
0 markers after the detailed router's passes, and 0 antenna violations. From
build/tlb_xbar/route_report.txt, on global-route parasitics: setup -36.5 ps at SS and hold -28.4 ps
at FF before its repair, -44.2 ps and -22.0 ps after it.

Clock arrivals on the routed layout before the ECO stage (``clock_walk.tcl`` with ``WALK_DB`` and
``WALK_SPEF`` on route.odb and route.spef, ``one_tree.py``; late arrivals with the constraints'
derate, as in runs/tlb_xbar-latency.rst): mean register 231.2 ps from the source at SS (216.5 ps
from the pin; the old tree 270.0 and 248.2 ps), latest 277.0 ps (262.4 ps from the pin; the old
tree 273.9 ps from the pin). The latest register is a response register below a gate with two
late-enable delay buffers (``clock_gate_delay_326_0`` and ``_1``, 57.3 ps at SS). The free-running
and gated registers' means lie 1.9 ps apart at SS (229.7 and 231.6 ps).

Sign-off of the routed layout, before its ECO stage
---------------------------------------------------

The ECO stage's first run stopped in its detailed route at DRT-1231 (``Pin
g_response\[4\].u_response.rsp_q\[47\]_reg/SE does not have access point``), and its retry then
failed with ``invalid command name "NULL"``: it looked the cell up with the name's escapes taken
out, while the database keeps them (mended in commit 2080aeb, and the stage started again). To
have a verdict on the new tree meanwhile, the routed database went through the finishing and
threshold-swap stages and the GDS in a separate checkout and build folder (commit 64616ab, finish
with ``ROUTED_DB=route``), and ``signoff run signoff/tlb_xbar.toml -j 3`` ran on it, without
``--record``, since that layout is not the partition's final one. Its checks as they ended::

  PASS  size, structure, grid, placement, equiv, design, crossings, lvs, macros, parasitics,
        corners, power, coverage, ir, routing, rtl, bench, drc, gatesim, mutants
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 56 pins over; worst gated_clone_120_3/SE 0.4167 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed
        fail setup/func/SS: -0.020042 ns, port_req_data[194] to
             g_port[3].u_port.g_entry[3].data_q[20]_reg/D; 82 of 24156 endpoints miss, by 0.3729 ns in all
        fail hold/func/TT: -0.010243 ns, port_req_data[301] to
             g_port[5].u_port.g_entry[1].data_q[11]_reg/D; 100 endpoints miss
        fail hold/func/FF: -0.023084 ns, port_req_data[195] to
             g_port[3].u_port.g_entry[0].data_q[21]_reg/D; 1527 of 24156 endpoints miss, by 9.58 ns in all

(shift mode the same; the slack lines are open against the old layout's pending row). Against the
old tree's layout after its ECO stage: hold at FF -23.1 ps on 1,527 endpoints where it was
-34.0 ps on 1,955, at TT -10.2 ps where it was -23.8 ps; setup at SS on the port inputs -20.0 ps
against -19.6 ps. The test-enable pins of the gate copies are driven by the gates' SE nets, which
the tree stage repairs once with the test ports free; on this layout 56 of them came out over
the limit, and the ECO stage's slew repair (test ports free too) mended 17 nets on its estimate.

runs/tlb_xbar-tree.png is that layout's GDS drawn by flow/gds_image.py (the parking SRAM at the
south, the ports' wiring filling the outline). runs/tlb_bank-route.png is now the bank of its
sign-off of 2026-12-24.

That run's remaining checks also passed (exceptions, clocks, constrained, sdc, goals); it ended
``SIGNOFF FAIL tlb_xbar (not signed off): 25 passed; failed: electrical, record; open: slack``,
the record check failing only because the run was not recorded (cell area 9,394.1 um2 and power
19.9 mW against the old layout's 9,627.6 um2 and 20.9 mW). Port skew and clock slew pass on the new
tree.

The ECO stage, started again with the lookup mended, stopped at the same DRT-1231 after two
passes, freed 122 nets around that cell and routed again; the detailed route then ended with
4,284 markers (build/tlb_xbar/eco_report.txt), every net wired, 0 antenna violations. Its repairs
on estimates: setup -54.7 ps at SS (an internal path, ``arrival_bank_q`` into ``lookup_q``, which
sign-off did not find on the routed layout), hold -19.2 ps at FF; 53 hold endpoints got a BUFx2,
147 had under 30 ps of setup slack for one. The stage's incremental route is the open step.

Recorded whole run on the layout after the ECO stage (``signoff run signoff/tlb_xbar.toml --out
build/signoff/tlb_xbar -j 6 --record``, started at 09:12, about 50 minutes)::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 27 pins over; worst u_fill.g_out[1].data_q[143]_reg/D 0.3546 ns (at most 0.32)
  OPEN  slack        31 of 36 items passed
        fail setup/func/SS: -0.01529 ns, port_req_data[182] to g_port[3].u_port.g_entry[2].data_q[8]_reg/D; 25 endpoints
        fail hold/func/TT: -0.006775 ns; 33 endpoints
        fail hold/func/FF: -0.018353 ns, port_req_data[18] to g_port[0].u_port.g_entry[3].data_q[18]_reg/D; 1639 endpoints, 8.556 ns in all
  PASS  routing, drc, lvs, clocks, power and the rest
  SIGNOFF FAIL tlb_xbar (not signed off): 26 passed; failed: electrical; open: slack

Sign-off's routing and DRC checks pass on it although the router's own report ended with 4,284
markers; the two were not compared here. Against the routed layout before the ECO stage: setup
-15.3 ps (was -20.0), hold at FF -18.4 ps (was -23.1), at TT -6.8 ps (was -10.2); slew 27 pins
over (56 before), now mostly data pins of the fill channel's output registers.
