# Gurk-TLB

The Gurk-TLB is the shared L2 TLB of a GPU's memory-management unit. It serves the L1 TLBs of
eight shader clusters with sectored entries, each covering one 1 MB virtual block as 16
subpages of 64 KB, in four banks. Misses are merged per block, the page table is walked once per
block, and partial fills are merged into the bank by read-modify-write. It is built from
SystemVerilog toward GDS in ASAP7 at 1.1 GHz as a top level (`gurk_tlb`) with a hardened
crossbar partition (`tlb_xbar`) and four instances of a hardened bank (`tlb_bank`), with 21
SRAMs.

![Routed bank](runs/tlb_bank-route.png)

The routed bank: five SRAMs along its north edge, the logic band below them and every port on
the east edge, which faces the crossbar partition.

**The design is not signed off.** Three faults of the miss-merge table were mended after the
last layouts (interface specification and doc/design_review.rst, rows I6 to I8): a set with more
waiting blocks than ways never answered them, a fill handed over before the walker took a walk
ended that walk, and hits to a bank that no miss used waited for the miss queue's throttle. The
partitions' hold budgets were also changed so that the two sides of a port cover the window
between their clocks (doc/budgets.rst, Hold): inputs hold from 20 ps before the partition's mean
clock, outputs until 40 ps after it. The RTL of the crossbar partition and the top changed, so
every layout is being built again at the current commit.

The bank was rebuilt at commit 578c22b under the new budgets, on a new machine with an empty
build folder, and its whole sign-off gives SIGNOFF PASS, 28 passed (runs/tlb_bank-budgets.rst).
Its own clock check misses one target: the tag SRAM's clock leads its driving registers by
26.2 ps at SS against 30 to 50 ps (pending).

The crossbar partition and the top have no layout at the current commit yet. The first build of
the crossbar partition on the mended RTL stopped at global route with 48 overflows on M2 and M4
in a column just east of its centre line, and placement read -24.1 ps on the bank fill-credit
path. Both were changed (commit 578c22b: density 0.58, credits registered at the bank pins),
and the next build stopped in its clock-tree stage on a stand-in sink that the tree builder left
unconnected (commit 39f359c). The crossbar figures in the table below come from its layout on
the RTL before the mends (commit f6ede9b and earlier), and so do the top's; they are kept as the
last measured state and marked so.

![Routed top](runs/gurk_tlb-final.png)

The routed top after its ECO stage (rebuilt on 2026-12-24 at commit 6745dee): the
four banks at the east and west edges, the crossbar partition at the centre, and the top's own
logic in the channels between them.

**RTL freeze.** The RTL was frozen at commit 4bf1c37. Later RTL changes need a reason from a
report, a review or a failing test. The request station's late select (commit c1f38f2) fixed a
setup miss of the top's sign-off with the same function. The miss-merge table's set hold and
answer rule, the walk-credit order in the top's fill steering and the miss queue's per-bank
throttle (merged at commits 73555c6 and e3f5f35, with 578c22b and 1f8f934) mend the three
faults above, each with a bench case that fails on the RTL before it.
The final floorplans give these outlines:

| Level | Outline (um) | Area (um2) |
|---|---|---|
| `tlb_bank` (four instances) | 122.472 x 135.000 | 16,533.7 |
| `tlb_xbar` | 137.160 x 137.160 | 18,812.9 |
| `gurk_tlb` (die) | 423.360 x 423.360 | 179,233.7 |

## Targets and results

Figures come from the runs named in the last column. "CI run" is `make ci` on commit a63e62f in
a fresh clone with an empty HOME (8 passed, 0 failed, about 32 minutes beside a layout run).
Later commits change only documents and run records.
"Bank sign-off" is `signoff run signoff/tlb_bank.toml --record` on the bank rebuilt on
2026-12-25 from commit 578c22b, with the bench and RTL of commit 39f359c, SIGNOFF PASS, 28 passed
(runs/tlb_bank-budgets.rst); "own checks" on it are `make -k clock-targets-tlb_bank
area-targets-tlb_bank scan-shift-tlb_bank`. The bank passed sign-off before as well, on the old
budgets (runs/tlb_bank-signoff.rst). Every crossbar and top figure below ("Crossbar sign-off", "Top whole sign-off", "routed checks"
and the earlier runs) comes from layouts on the RTL before the table's mends and on the old hold
budgets (commit f6ede9b and earlier); none of those layouts exists at the current commit. "Crossbar sign-off" is the recorded whole run on the crossbar partition
after its ECO stage of commit 4b2ccdf, on the one-tree layout routed at commit b531153, run in a
separate checkout (runs/tlb_xbar-reroute.rst), "earlier crossbar sign-off" the recorded run on the
same routed layout after the ECO stage of commit 2080aeb (runs/tlb_xbar-tree.rst, last section),
and "own checks" `make -k clock-targets-tlb_xbar area-targets-tlb_xbar scan-shift-tlb_xbar` on
the partition of the crossbar sign-off (all pass: 20 chains, 11,734 flops). "Top whole sign-off" is `signoff run signoff/gurk_tlb.toml --record` with every
check, in the main checkout, on the top rebuilt on 2026-12-24 from its floorplan at commits
e4c3c2e (tap south of the crossbar partition's pin) and 6745dee (ECO stage), on the bank of the
bank sign-off and the crossbar partition of the earlier crossbar sign-off (runs/gurk_tlb-rebuild.rst),
and "earlier top whole sign-off" the same run on the top rebuilt from commit 114e3b0
(runs/gurk_tlb-signoff.rst, last section). "Routed checks" are `make top-taps`, `make -k checks` and
`make ir-partitions` on the rebuilt top of the top whole sign-off and the partitions under it (runs/gurk_tlb-rebuild.rst, last section; earlier figures in runs/gurk_tlb-checks.rst,
runs/gurk_tlb-flat.rst and runs/gurk_tlb-taps.rst, last sections). Figures marked
(estimate) rest on the partitions' placement-stage views or on parasitics estimated from
placement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits per cycle, uniform resident workload, eight ports | 3.2 or more | 3.729 | CI run |
| Hit latency, incl. one port streaming 32 back-to-back hits and one streaming 40 beside misses on other banks | 10 cycles or less | 10 | CI run |
| Bench runs passing | all 12 | 12 | CI run |
| Mutants caught, top / bank / crossbar partition | 85% and 70% (control) | 90% / 85%, 100% / 100%, 90% / 90% | CI run |
| Line and branch coverage, top / bank / crossbar partition | 90% | 99.9% / 98.7%, 100% / 100%, 100% / 99.2%, no exclusions | CI run |
| Bank, setup and hold at SS and FF, both modes, extracted | 0 ps or more | +7.2 ps setup, +0.2 ps hold | Bank sign-off |
| Bank, clock latency and skew (sign-off's count) | | 179.2 ps, 47.4 ps; port skew 14.3 ps | Bank sign-off |
| Bank, static IR drop | 1% (the partition's share of 3%) | 0.40% | Bank sign-off |
| Bank, DRC and LVS | no error beyond a stock block's | pass | Bank sign-off |
| Top, setup and hold, extracted | 0 ps or more | setup -18.4 ps at SS (4 endpoints, cluster inputs into the stations); hold -7.1 ps at FF (42 endpoints, 41 of them `cluster_req_data` into the request stations' skid registers), -2.1 ps at TT (1); on the top of 114e3b0 setup -49.5 ps on 15 and hold -6.8 ps at FF on 37 (pending) | Top whole sign-off, earlier top whole sign-off |
| Top, slew | 320 ps | 6 data pins over at SS (input buffers and wire repeaters on long nets), worst 374 ps; 1 at TT and FF (2 pins, worst 330.1 ps, on the top of 114e3b0) (pending) | Top whole sign-off, earlier top whole sign-off |
| Top, port skew | 45.5 ps | pass: 35.2 ps at SS (27.2 ps on the top of 114e3b0) | Top whole sign-off, earlier top whole sign-off |
| Top, static IR drop | 2% | sign-off 3.43% VDD, 3.93% VSS, each at the one node where the check puts a bank's whole current (pending, tool); own check with each partition's current on its pins 1.35% VDD, 1.05% VSS, pass (1.42% and 1.05% on the top of 114e3b0) | Top whole sign-off, routed checks, runs/gurk_tlb-stations.rst |
| Top, DRC and LVS | no error beyond a stock block's | pass; the router check finds 12 spacing markers between clock nets on M6 and M7 (pending) | Top whole sign-off |
| Top, function checks (bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass | Top whole sign-off |
| Crossbar partition, setup and hold, extracted | 0 ps or more | setup -27.4 ps at SS (168 endpoints: 136 `port_req_data` into the port queue entries, 29 `bank_result_data` into `result_q`), hold -12.6 ps at FF (238 endpoints), -2.6 ps at TT (1); ECO of 2080aeb: setup -15.3 ps, hold -18.4 ps at FF on 1,639 (pending) | Crossbar sign-off, earlier crossbar sign-off |
| Crossbar partition, slew | 320 ps | 3 pins over at SS, worst 454 ps (`u_fill.g_out[0].data_q[142]`, a 100 um net), 17 at FF; 27 pins, worst 355 ps, after the ECO of 2080aeb (pending) | Crossbar sign-off, earlier crossbar sign-off |
| Crossbar partition, port skew and clock slew | 45.5 ps, 60 ps | pass: 23.6 ps at SS, 53.8 ps at TT | Crossbar sign-off |
| Crossbar partition, static IR drop | 1% | pass (0.28%) | Crossbar sign-off |
| Crossbar partition, DRC and LVS | no error beyond a stock block's | pass | Crossbar sign-off |
| SRAM clocks ahead of their driving registers | 30 to 50 ps at SS | bank 26.2 to 37.3 ps, the tag SRAM under the range (pending; 31.3 to 42.9 ps on the previous bank), crossbar partition 39.2 ps (layout on the RTL of f6ede9b) | runs/tlb_bank-signoff.rst, own checks |
| Hold buffers, share of cell area | under 10% | bank 8.31%, crossbar partition 5.87% (the layout under the top; 7.39% after the ECO of 4b2ccdf), top 7.72% of its own cells, 6.79% over the block | routed checks, own checks |
| SLVT share of cells | at most 32% | bank 2.79%, crossbar partition 5.65% (the layout under the top; 13.69% after the ECO of 4b2ccdf), top 1.15%, block 3.96% | routed checks, own checks |
| Utilization as the outline is sized (scan netlist, taps and SRAMs), bank / crossbar partition | 52% / 46%, within one point | 51.73% / 45.57%, pass; placed 52.04% / 48.50%, final 53.08% (bank of the bank sign-off) / 54.02% | own checks (commit e453650; crossbar partition's final figure from own checks) |
| Skew within a partition | 80 ps | bank 51.6 ps at SS, 47.3 ps at FF (bank of the bank sign-off); crossbar partition 47.4 ps at SS, 38.7 ps at FF | routed checks, own checks |
| Crossbar partition, clock pin to its latest register | 200 ps (plan) | new tree, routed before its ECO stage: 262.4 ps at SS (mean 216.5 ps); old tree 273.9 ps (mean 248.2 ps); after the ECO of 4b2ccdf, from the clock source (the pin's driving cell included): 210.5 to 258.0 ps at SS | runs/tlb_xbar-tree.rst, runs/tlb_xbar-latency.rst, own checks |
| Arrival spread across the five taps | 20 ps | 20.3 ps at SS, 10.3 ps at FF on the rebuilt top (pending; 14.5 ps and 6.0 ps on the top of 114e3b0) | routed checks |
| `clk` pin to any tap | 360 ps | 302.5 to 322.6 ps at SS, routed | routed checks |
| Insertion delay, `clk` pin to any flop | 595 ps | 547.1 ps at SS, in the crossbar partition; top's own registers at most 504.2 ps | routed checks |
| Port registers of neighbouring partitions | 100 ps | pass: at most 93.9 ps at SS (the top and `u_xbar`), banks and `u_xbar` 47.0 to 52.3 ps, 86.3 ps at FF (102.7 ps on the top of 114e3b0) | routed checks |
| Flat timing, all levels, SS and FF | 0 ps | func SS setup -18.4 ps (5 endpoints, cluster inputs; the same figure as the top's sign-off), func FF hold -10.4 ps (394, request stations into the crossbar partition's port queues), shift FF hold -10.4 ps (394); shift SS passes | routed checks |
| Scan shift through every chain | every chain | bank 8 chains, crossbar partition 20, top 61 through both partitions (24,017 flops), all on final netlists: pass | routed checks |
| Four-state reset simulation | no control output unknown | RTL and the netlists of every level: pass | doc/verification.rst |

## Status

Closed:
- Specification of the ports and registers (doc/interface.rst), the plan with its floorplan,
  clocking, budgets and power plan (doc/plan.rst), and the review table (doc/design_review.rst).
- Both Murphi models (`make model`): the message model found one fault (a re-arm walk racing an
  in-flight replay), fixed before the RTL; the bank pipeline model found none. The message model
  now has walks sent and taken apart, the answer mark, a two-way set with eviction and the set
  hold, and an invariant that catches the crowded-set livelock with the hold switched off
  (5,099,383 states, about 240 s at four threads; doc/models.rst).
- The three faults of the miss-merge table found after layout (doc/design_review.rst, rows I6 to
  I8), mended in RTL with a bench case each that fails on the RTL before the mend: the set hold,
  the answer rule with the walk-credit order, and the per-bank throttle. The mends' design was
  reviewed as the plan was (rows M1 to M7).
- The partition hold budgets split the window and the derate between the two sides (inputs
  -20 ps, outputs -40 ps), and `make signoff` counts a level only on its SIGNOFF PASS line.
- Full RTL of all three levels at full size, frozen: 20 `fakeram_256x128` in four banks and one
  `fakeram7_128x64`, `MMT_ENTRIES` = 16.
- The self-checking top-level bench with its reference model, twelve runs (five of them with a
  second part after a core reset), all passing, with mutants and coverage in CI.
- The bank from synthesis to GDS and views, signed off. A rebuild of the bank from the current
  files in a separate build folder gave byte-identical netlist, placement and clock-tree
  databases (the routing stages were not repeated). On a new machine the bank was rebuilt from
  the committed files, its clock-tree database again byte-identical to the one before the
  crossbar partition's tree changes, and its sign-off run gave SIGNOFF PASS again.
- The crossbar partition from synthesis to GDS and views (runs/tlb_xbar-route.rst), with
  whole sign-off runs on its last layouts; on its last two trees the clock checks (port skew,
  clock slew) pass, and after its ECO stage its drc, lvs, ir, routing and electrical checks pass
  too.
- The top's clock trunk and H-tree (flow/cts_top.tcl) with its tap-arrival report, and a top grid
  that the router can work through (runs/gurk_tlb-route.rst).
- The top's tree balanced by register groups, its detailed route on the partitions' routed
  views (103 minutes at eight threads, 6 markers, all at two bank clock pins), its GDS merged
  with the partitions' own, and a sign-off run of its timing, clock and physical checks
  (runs/gurk_tlb-signoff.rst). The GDS merge now compares each partition's GDS with its DEF
  by instance placement.
- The top's whole sign-off runs, every check: on its rebuild of commit 618fbea 21 checks pass,
  among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid and power; on its
  rebuild with default-rule taps (commit 2c84251) LVS and DRC pass too, and hold is met at every
  corner (runs/gurk_tlb-signoff.rst, last two sections).
- The taps and the insertion delay: routed and flat, the five taps lie within 13.5 ps at SS and
  4.1 ps at FF (limit 20), and the latest flop is 592.5 ps from the `clk` pin (limit 595)
  (runs/gurk_tlb-taps.rst, runs/gurk_tlb-flat.rst, last section).
- The lock with the outlines' area goals, checked by `signoff lock`; utilization judged as the
  outline is sized (both partitions pass); flat timing counting the top's port budgets from the
  top's own registers, as its sign-off does, and clocking every flop in shift mode;
  `make handoff` with its manifest and self-test; the integration notes and the partition budgets
  (doc/integration.rst, doc/budgets.rst) brought to the final design.
- Rebuilt on 2026-12-24 from the committed files on a new machine with an empty build folder:
  the bank to GDS and sign-off (SIGNOFF PASS) with the SRAM clock taps judged together (its SRAM
  way 0 lead 40.8 ps, in the window) and an ECO stage; the crossbar partition with one clock tree
  for its free-running and gated registers, through routing with 0 markers. The CI floorplan
  check judges utilization as the outline is sized.

Open:
- The crossbar partition and the top at the current commit. Their RTL changed with the mends, so
  both are being built again; the crossbar partition's build of commit 39f359c was in its clock
  tree stage when this README was written. The flat run on the new budgets needs both. The items
  below on these two levels describe their layouts on the RTL of commit f6ede9b.
- The bank's tag SRAM clock leads its drivers by 26.2 ps at SS against 30 to 50 ps (own check on
  the bank of the bank sign-off; pending).
- Surviving mutants without a port case yet: at the top, entry 13's stored bank bit inverted
  (the set hold of that entry then watches another bank) and the miss queue's slot 18 written
  with tail bit 1 stuck, which needs 30 of the 32 slots full; the older ones are listed in
  doc/verification.rst.
- Two findings of the review of the table's mends are not mended (doc/design_review.rst, M4 and
  M5): a replay rejected for want of response credits is retried outside the set hold and can
  walk again after an eviction, and a hold pauses its bank's fills, and through the walk-credit
  order every bank's, for the length of a readout (the crowded traffic run waits up to 4,252
  cycles for a request).
- The crossbar partition (runs/tlb_xbar-tree.rst, runs/tlb_xbar-reroute.rst). Its recorded
  whole run on the ECO layout of commit 4b2ccdf gives SIGNOFF FAIL, 25 passed: slack open with
  setup -27.4 ps at SS on 168 endpoints and hold -12.6 ps at FF on 238, nearly all port inputs
  into the port queue entries and `result_q`, and slew on 3 pins at SS (one 100 um data net of
  the fill channel, 454 ps). The port registers sit early at SS and late at FF against the mean
  register from which the inputs' budgets count, so the hold chains that FF needs take more than
  the setup window leaves; SLVT chains cut the total hold miss to an eighteenth and cost setup
  12 ps. The latest register, 258.0 ps from the clock source at SS, hangs below a gate whose late
  enable gave it two delay buffers. The top of this session still sits on the views of the older
  ECO layout (commit 2080aeb); `make` at the current commit rebuilds the partition's ECO stage
  and the top on it.
- The top (runs/gurk_tlb-rebuild.rst). Its recorded whole run on the rebuild of 2026-12-24
  (commit 6745dee) gives SIGNOFF OPEN, 24 passed: setup -18.4 ps at SS on 4 cluster inputs, hold
  -7.1 ps at FF on 42 (`cluster_req_data` into the request stations' skid registers), 6 slew pins
  (worst 374 ps, long data nets), 12 spacing markers between clock nets on M6 and M7, IR at the
  partitions' centre nodes (tool) and the crossbar partition's own run. Its ECO stage had
  repaired on a placement estimate under the extracted parasitics (hold +8.0 ps on its own
  figures, -22.4 ps on the SPEF); the same stage on the SPEF alone, signed off, came out worse
  and was reverted (runs/gurk_tlb-rebuild.rst). Making the ECO's repair agree with sign-off is
  the open step.
  Own checks on the top of the top whole sign-off: taps spread 20.3 ps at SS (limit 20), flat hold -10.4 ps at FF on 394
  station outputs into the crossbar partition; port registers, scan, areas and IR stand-in pass.
  The spacing markers stay open: a wide rule at the kit's 72 nm stopped the global router
  (GRT-0228 and GRT-0229, a wrapped edge usage), so the rule keeps twice the minimum spacing.
- The IR check of the sign-off command puts each partition's whole current on one node at its
  centre (3.52% VDD, 4.26% VSS on 114e3b0), listed as a limit of the command; our own check
  with each partition's current on its M5 pins reads 1.42% and 1.05% with the edge bumps.
- The partitions' timing views are optimistic for hold at the top: flat, a hold check into the
  crossbar partition needs 20.1 ps more than the view gives (the view takes the early capture
  clock, carries no derate and assumes an ideal clock edge at the pin), so flat timing, not the
  top's own run, shows those misses.
- The bank's clock pin stands 23 um below its outline's centre, under the SRAM row, against the
  specification's tap at the centre. Two forms at the centre were built (runs/tlb_bank-pin.rst):
  a short M5 pin left the global router no way down over the SRAM, and an M5 strip from the
  centre to the tree's root routed but missed setup by 14.9 ps at SS and hold by 2.8 ps at FF at
  sign-off, and one own clock check at FF. The SRAM way 0 lead (52.0 ps before) is settled:
  40.8 ps on the rebuilt bank.
- Cell count as placed: 125,367 over the block, about 12% over the specification's 112,000,
  mostly in the crossbar partition (62,100 against a plan of 44,000) (doc/plan.rst).
- Hand-off: the netlists include fill and tap cells, and the constraint files are read with both
  corners loaded, so their ports count from one register for both corners, not each corner's own
  as at sign-off.

## Building

Tools that the project needs, all on PATH: `signoff` (the sign-off command, which judges every
level), `yosys` (with read_slang), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur` (Debian
package).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at each level, the bank through placement with its floorplan check, and the early constraint checks of every level. |
| `make place` | Synthesis, floorplan, power grid and placement of all three levels; the top reads the partitions' routed views, or their placement-stage views with `TOP_VIEWS=place`. |
| `make bank-final bank-views` | The bank from placement to GDS, layout picture and views (one Liberty file per corner). |
| `make xbar-final xbar-views` | The same for the crossbar partition (routing at a pinned eight threads), with an ECO stage on its extracted parasitics between routing and finishing (`make xbar-eco`). |
| `make top-cts top-route top-eco top-final` | The top's clock trunk and H-tree, routing, the ECO stage on the routed top, and the GDS merged with the partitions'. |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` at each level and the project's own checks. |
| `make handoff` | The hand-off views of every level from the final databases into build/handoff, checked against the netlists, with a manifest (doc/integration.rst). |
| `make bench` | The bench's runs under Verilator, outside `signoff`. |
| `make reset-x` | The four-state reset simulation (Icarus). |
| `make model` | The Murphi models of the protocol (outside CI). |

The file lists of design.json and designs/*.json are written by scripts/design_files.py from
rtl/ and tb/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of all three levels, one module per file; rtl/models/ the SRAM simulation models |
| tb/ | reference model, top-level testbench, reset checks |
| model/ | Murphi models of the miss-merge protocol and the bank pipeline |
| flow/ | synthesis, floorplan, pins, power grid, placement, scan, clock tree, routing and finishing scripts, constraints in flow/sdc/ |
| scripts/ | CI entry, floorplan check and the project's own target checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, plan, review table, unit descriptions, partition budgets, integration notes |
| runs/ | table of runs, records of the runs that decided something, sign-off figures |
| tests/cases/ | scenarios from the model checker's counterexamples and the bench's findings |
