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

**The design is not signed off.** Five faults of the miss-merge table and the allocator were
mended after the earlier layouts (interface specification and doc/design_review.rst, rows I6 to
I10): a set with more waiting blocks than ways never answered them, a fill handed over before the
walker took a walk ended that walk, hits to a bank that no miss used waited for the miss queue's
throttle, a replay that found no response credit was walked again after its block was replaced,
and a miss was never answered while its port streamed hits to a slow cluster. For the last two
a request now keeps its port's response credit from grant to response, so no replay is ever
deferred, and each port's response buffer has one place for each of its 16 parking words
(doc/xbar.rst, Credits), so hits keep 10 cycles with up to nine of the port's misses waiting. The
partitions' hold budgets cover the window between their clocks (doc/budgets.rst, Hold), and the
crossbar partition's ports get a third of the period on its side.

The bank is signed off: its whole sign-off on the bank of commit 18894b9, run again in the
checkout of commit cbf4f1a (the bank's netlist and floorplan are unchanged), gives SIGNOFF PASS,
28 passed, and our own clock, area and scan checks pass (runs/tlb_bank-taps.rst).

The crossbar partition has been laid out again on the current RTL to GDS and views (sixth
build, from commit cbf4f1a, runs/tlb_xbar-places.rst), with sixteen response places per port and
its outline at 150.12 um. It routed with no marker, and our own checks on it pass (register skew
33.6 ps at SS, the parking SRAM 47.1 ps ahead of its drivers, hold buffers 9.46%, 20 scan
chains). Its whole sign-off, in the checkout of commit 0d21487, gave SIGNOFF FAIL, 24 passed:
setup (+3.2 ps) and hold (+2.2 ps), electrical, DRC, LVS, IR, equivalence, gate simulation,
mutants and coverage pass; slack and electrical failed only on their stale pending rows, which
are now removed; clock slew at TT (88.7 ps against 60 ps on 80 register clock pins) stays open,
and the die-area goal is on the pending list with its figure, so a new run should give SIGNOFF
OPEN with those two items. The top and the flat run are on
the crossbar partition's third build, from before the credit rule, so they are out of date: the
top gave SIGNOFF OPEN, 24 passed (runs/gurk_tlb-mends.rst), with setup -30.6 ps at SS on 11
endpoints in the event counters, hold -7.6 ps at FF on 14 cluster inputs, 5 slew pins, 36
spacing markers between clock nets on M6 and M7 and the IR check's figure at the partitions'
centre nodes (a limit of the command). Its taps lie within 10.2 ps at SS, and flat timing met
setup and hold at every partition boundary. The top's floorplan follows the partitions'
outlines and grows to 436.32 um, so the top is being laid out again on the sixth build's views:
its floorplan, placement, tree and routing are done (no marker; -47.3 ps at SS after the global
route's repair, runs/tlb_xbar-places.rst), and its ECO stage and sign-off are next.

![Routed top](runs/gurk_tlb-final.png)

The routed top after its ECO stage (rebuilt on 2026-12-25 on the mended partitions): the
four banks at the east and west edges, the crossbar partition at the centre, and the top's own
logic in the channels between them.

**RTL freeze.** The RTL was frozen at commit 4bf1c37. Later RTL changes need a reason from a
report, a review or a failing test. The request station's late select (commit c1f38f2) fixed a
setup miss of the top's sign-off with the same function. The miss-merge table's set hold and
answer rule, the walk-credit order in the top's fill steering and the miss queue's per-bank
throttle (merged at commits 73555c6 and e3f5f35, with 578c22b and 1f8f934) mend the first three
faults above, and the response-credit rule (commits 1df6bc2 and cd44886) the last two, each with
a bench case that fails on the RTL before it. Sixteen places in each port's response buffer
(commit 77302d3) restore the hit latency beside nine waiting misses that the rule with ten had
lowered, again with a bench case that fails before it. Storing each miss queue slot's bank
(commit c75ab06) follows the crossbar partition's placement report, with the same function. Writing the answer mark a
cycle after its fill passes the table (commit 0bc7624) follows the crossbar partition's timing
report, with the same function. The checks of the miss queue, the response buffers and the
parking words are assertions outside synthesis.

The floorplans of the current netlists give these outlines (the crossbar partition's at 46% of
its netlist, 10,018.4 um2 with taps and the SRAM). The routed top of the README's figures is the
earlier one, 425.52 um square, on the crossbar partition's third build (139.32 um).

| Level | Outline (um) | Area (um2) |
|---|---|---|
| `tlb_bank` (four instances) | 122.472 x 135.000 | 16,533.7 |
| `tlb_xbar` | 150.120 x 150.120 | 22,536.0 |
| `gurk_tlb` (die) | 436.320 x 436.320 | 190,375.1 |

## Targets and results

Figures come from the runs named in the last column. "CI run" is `make ci` on commit cbf4f1a in
a fresh clone with an empty HOME (8 passed, 0 failed, about 30 minutes beside layout runs). Later
commits change documents, run records, the swap stage's report, the crossbar partition's
[[allow]] list and the pending rows; its early constraint checks, run again on the last of them,
pass (SIGNOFF PARTIAL, 4 passed).
"Bank sign-off" is `signoff run signoff/tlb_bank.toml --record` on the bank rebuilt on
2026-12-25 from commit 18894b9 (SRAM taps trimmed after the ECO), in the checkout of commit
cbf4f1a, SIGNOFF PASS, 28 passed (runs/tlb_bank-taps.rst); "own checks" are `make -k clock-targets-tlb_bank
area-targets-tlb_bank scan-shift-tlb_bank` on it and the same targets of `tlb_xbar` on the
crossbar partition's sixth build (runs/tlb_xbar-places.rst), all passing. "Crossbar sign-off" is the recorded
whole run on the crossbar partition's sixth build, in the checkout of commit 0d21487, SIGNOFF
FAIL, 24 passed (runs/tlb_xbar-places.rst, Sign-off). "Top whole sign-off" is `signoff run signoff/gurk_tlb.toml --record` on the top rebuilt on
2026-12-25 on that bank and that crossbar partition, in the checkout at commit 0bc7624, SIGNOFF
OPEN, 24 passed (runs/gurk_tlb-mends.rst), and "routed checks" are `make top-taps`, `make -k
clock-targets-gurk_tlb area-targets-gurk_tlb scan-shift-gurk_tlb flat-timing ir-partitions` on
that top and the partitions under it (same record). The crossbar partition's and the top's
layouts are on the RTL before commit 0bc7624, which writes the answer mark a cycle later.
Figures marked (estimate) rest on the
partitions' placement-stage views or on parasitics estimated from placement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits per cycle, uniform resident workload, eight ports | 3.2 or more | 3.729 | CI run |
| Hit latency, incl. one port streaming 32 back-to-back hits, one streaming 40 beside misses on other banks, and one streaming 40 with nine of its own misses waiting | 10 cycles or less | 10 | CI run |
| Bench runs passing | all 12 | 12 | CI run |
| Mutants caught, top / bank / crossbar partition | 85% and 70% (control) | 93.3% / 85%, 100% / 100%, 93.3% / 90% | CI run |
| Line and branch coverage, top / bank / crossbar partition | 90% | 99.9% / 97.9%, 100% / 100%, 100% / 97.9%, no exclusions | CI run |
| Bank, setup and hold at SS and FF, both modes, extracted | 0 ps or more | +7.3 ps setup, +0.7 ps hold | Bank sign-off |
| Bank, clock latency and skew (sign-off's count) | | 179.1 ps, 47.4 ps; port skew 14.3 ps | Bank sign-off |
| Bank, static IR drop | 1% (the partition's share of 3%) | 0.40% | Bank sign-off |
| Bank, DRC and LVS | no error beyond a stock block's | pass | Bank sign-off |
| Top, setup and hold, extracted | 0 ps or more | setup -30.6 ps at SS (11 endpoints, the event counters); hold -7.6 ps at FF (14, `cluster_req_data` into the request stations' skid registers) (pending) | Top whole sign-off |
| Top, slew | 320 ps | 5 data pins over at SS (input buffers and repair buffers on long nets), worst 342.6 ps (pending) | Top whole sign-off |
| Top, port skew | 45.5 ps | pass: 42.4 ps at SS | Top whole sign-off |
| Top, static IR drop | 2% | sign-off 3.60% VDD, 3.90% VSS, each at the one node where the check puts a bank's whole current (pending, tool); own check with each partition's current on its pins 1.38% VDD, 1.05% VSS, pass | Top whole sign-off, routed checks |
| Top, DRC and LVS | no error beyond a stock block's | pass; the router check finds 36 spacing markers between clock nets on M6 and M7 (pending) | Top whole sign-off |
| Top, function checks (bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass | Top whole sign-off |
| Crossbar partition, setup and hold, extracted | 0 ps or more | setup +3.2 ps, hold +2.2 ps, every corner and mode | Crossbar sign-off |
| Crossbar partition, slew | 320 ps | pass | Crossbar sign-off |
| Crossbar partition, port skew and clock slew | 45.5 ps, 60 ps | port skew 12.6 ps at SS, pass; clock slew 88.7 ps at TT on 80 of 15,088 register clock pins, fail (pending) | Crossbar sign-off |
| Crossbar partition, static IR drop | 1% | 0.51% VDD, 0.43% VSS, pass | Crossbar sign-off |
| Crossbar partition, DRC and LVS | no error beyond a stock block's | pass | Crossbar sign-off |
| Crossbar partition, die area (goal) | 19,020 to 19,800 um2 | 22,536 um2, the square at 46% of the netlist with sixteen response places per port (pending) | sixth build's floorplan |
| SRAM clocks ahead of their driving registers | 30 to 50 ps at SS | bank 40.6 to 49.8 ps, crossbar partition 47.1 ps (sixth build); every driving register clocked after its SRAM at FF; pass | own checks |
| Hold buffers, share of cell area | under 10% | bank 8.31%, crossbar partition 9.46% (sixth build), top 7.36% of its own cells, 8.21% over the block (on the third build) | own checks, routed checks |
| SLVT share of cells | at most 32% | bank 2.79%, crossbar partition 10.32% (sixth build), top 1.04%, block 7.67% (on the third build) | own checks, routed checks |
| Utilization as the outline is sized (scan netlist, taps and SRAMs), bank / crossbar partition | 52% / 46%, within one point | 51.73% / 45.45%, pass; placed 52.04% / 47.91%, final 53.08% / 55.22% (sixth build) | own checks |
| Skew within a partition | 80 ps | bank 51.6 ps at SS, 47.3 ps at FF; crossbar partition 33.6 ps at SS, 31.3 ps at FF (sixth build) | own checks |
| Crossbar partition, clock pin to its latest register | 200 ps (plan) | sixth build, from the clock source (the pin's driving cell included): 275.9 to 309.6 ps at SS, 160.8 to 192.1 ps at FF; the latest groups sit behind clock gates with late enables (runs/tlb_xbar-places.rst) | own checks |
| Arrival spread across the five taps | 20 ps | 10.2 ps at SS, 7.6 ps at FF: pass | routed checks |
| `clk` pin to any tap | 360 ps | 292.8 to 303.0 ps at SS, routed | routed checks |
| Insertion delay, `clk` pin to any flop | 595 ps | 582.0 ps at SS, in the crossbar partition; top's own registers at most 521.0 ps | routed checks |
| Port registers of neighbouring partitions | 100 ps | pass: banks and `u_xbar` 66.1 to 81.4 ps, the top and `u_xbar` 87.4 ps at SS | routed checks |
| Flat timing, all levels, SS and FF | 0 ps | func SS setup -46.3 ps on 25 endpoints inside the levels (the crossbar partition's parking free list and answer marks, the top's event counters); func and shift FF hold -7.6 ps on 14 (cluster inputs into the request stations); every partition boundary met (worst hold into `u_xbar` +9.4 ps at FF); shift SS passes (pending) | routed checks |
| Scan shift through every chain | every chain | bank 8 chains, crossbar partition 20 (15,088 flops, sixth build), top 61 through both partitions (24,242 flops, on the third build), all on final netlists: pass | own checks, routed checks |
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
- The two faults of replays that found no response credit (rows I9 and I10): a request keeps its
  response credit from grant to response, a replay needs none and is never deferred, and each
  port's response buffer has one place for each of its 16 parking words. `test=stall +then=replay_credit` and
  `test=registers +then=slow_port_miss` fail on the RTL before the rule and pass after it. The
  rule was reviewed as the plan was (rows C1 to C3), the message model follows it (4,124,251
  states, no error; the earlier rule fails its progress invariant), and row M4 is closed by it.
  With ten places the rule slowed a port's hits beside four or more of its own waiting misses;
  sixteen restore 10 cycles with up to nine waiting, and `test=latency +then=hit_throttle`
  checks that with nine and the rate (16 - m)/7 with eleven, failing on the ten-place RTL.
- The partition hold budgets split the window and the derate between the two sides (inputs
  -20 ps, outputs -40 ps), and `make signoff` counts a level only on its SIGNOFF PASS line.
- Full RTL of all three levels at full size, frozen: 20 `fakeram_256x128` in four banks and one
  `fakeram7_128x64`, `MMT_ENTRIES` = 16.
- The self-checking top-level bench with its reference model, twelve runs (five of them with a
  second part after a core reset), all passing, with mutants and coverage in CI.
- The bank's SRAM clock taps, trimmed after its ECO on the routed wires: every lead at SS within
  30 to 50 ps and every driving register after its SRAM at FF (runs/tlb_bank-taps.rst).
- The top's survivor of entry 13's stored bank bit, caught by `test=evict +then=set_hold`, which
  puts each of the 16 table entries in a set hold while a fill of its set arrives.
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
- The crossbar partition's clock slew at TT on its sixth build (runs/tlb_xbar-places.rst,
  Sign-off): 88.7 ps against 60 ps on 80 of 15,088 register clock pins, from
  `g_lookup[1].u_lookup.lookup_q[42]`; everything else of its whole sign-off passes but the
  die-area goal (pending). The 80 pins hang on two leaf nets of 44 and 36 registers behind a
  BUFx4 each (`clock_leaf_7`, `clock_leaf_177`), where a leaf typically has about 16. The fifth build, on the RTL with ten response places, was not signed
  off; its late clock leaf led to the ECO's move of late groups (runs/tlb_xbar-credits.rst).
- The top and the flat run are on the crossbar partition's third build, before the credit rule,
  and must be run again on the sixth, from the top's floorplan, which grows to 436.32 um (its
  die-area goal is on the pending list). A scratch tree of the new top on the placed partitions'
  views put its taps at 345.6 to 348.8 ps at SS (the last top: 335.9 to 341.2 ps at the same
  stage, 292.8 to 303.0 ps routed). With the sixth build's latest register at 309.6 ps from its
  clock source, the 595 ps insertion limit and the 100 ps skew between neighbouring partitions'
  port registers leave little margin; both are judged on the routed top.
- Surviving mutant without a port case: the miss queue's slot 18 written with tail bit 1 stuck,
  which needs 30 of the 32 slots full; flood parts in a copy of the bench reached 23. Nothing
  holds fill dones back when the queue is full (an RTL assertion guards it in simulation). The
  older survivors are listed in doc/verification.rst.
- One finding of the review of the table's mends is not mended (doc/design_review.rst, M5): a
  hold pauses its bank's fills, and through the walk-credit order every bank's, for the length
  of a readout (the crowded traffic run waits up to 4,347 cycles for a request).
- The top (runs/gurk_tlb-mends.rst). Its whole run on the rebuild of 2026-12-25 gives SIGNOFF
  OPEN, 24 passed: setup -30.6 ps at SS on 11 endpoints (the event counters), hold -7.6 ps at FF
  on 14 (`cluster_req_data` into the request stations' skid registers), 5 slew pins (worst
  342.6 ps), 36 spacing markers between clock nets on M6 and M7, IR at the partitions' centre
  nodes (tool) and the crossbar partition's own run. The ECO stage repairs on a placement
  estimate under the extracted parasitics, and its own figures after finishing (setup -34.5 ps,
  hold +5.9 ps) do not match sign-off's; making them agree is the open step. The spacing
  markers stay open: a wide rule at the kit's 72 nm stopped the global router (GRT-0228 and
  GRT-0229), so the rule keeps twice the minimum spacing.
- The IR check of the sign-off command puts each partition's whole current on one node at its
  centre (3.60% VDD, 3.90% VSS on the top of 2026-12-25, tried again with signoff 1.6d), listed
  as a limit of the command; our own check with each partition's current on its M5 pins reads
  1.38% and 1.05% with the edge bumps.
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
- Cell count: 130,864 over the block in the final databases of 2026-12-25, taps and end caps
  apart (own area check), about 17% over the specification's 112,000, mostly in the crossbar
  partition (67,148 with its repair and hold buffers, against a plan of 44,000) (doc/plan.rst).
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
