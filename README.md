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

## Status

**The design is not signed off.** The RTL carries the mends of five faults of the miss-merge
table and the allocator (doc/design_review.rst, rows I6 to I10; one bench case each that fails
on the RTL before its mend) and has not changed since commit cbf4f1a. Both partitions of that
RTL are laid out; a top on them is routed but not finished.

- Bank: signed off. Rebuilt from the committed files on 2026-12-26 and again on 2026-12-27, its
  whole sign-off in the checkout of commit 41360da gives SIGNOFF PASS, 29 passed, with the same
  figures as its run recorded in the checkout of commit 12e7fc8 (runs/gurk_tlb-constants.rst),
  and our own clock, area and scan checks pass (runs/tlb_xbar-leaves.rst, Bank).
- Crossbar partition: rebuilt from the committed files on 2026-12-27 and 2026-12-28, with the
  swap stage's 5 ps margin (commit ee8c8fc), to GDS and views; our own checks on it pass. Its
  whole sign-off in the checkout of commit 47a1733 gave SIGNOFF FAIL, 24 passed: slack passes
  (setup +6.0 ps at SS, hold +2.4 ps at FF; the seventh build had missed one output by 2.0 ps),
  as do DRC, LVS, IR, equivalence and the die-area goal, but sdc, exceptions, clocks and
  constrained failed because the constraint audit ran past the tool's hour on this machine. The
  configuration now gives it three times the hour; the whole run with that setting was stopped
  with the session before its audits ended (runs/tlb_xbar-rebuild.rst). It is not signed off.
- Top: the last top that was laid out and signed off is the top of 2026-12-25, on the crossbar
  partition's third build, whose RTL predates the mends of rows I9 and I10 (the response-credit
  rule) and the sixteen response places: in the checkout of commit 0bc7624 it gave SIGNOFF OPEN,
  24 passed (runs/gurk_tlb-mends.rst), with setup -30.6 ps at SS on 11 endpoints (the event
  counters), hold -7.6 ps at FF on 14 (`cluster_req_data` into the request stations' skid
  registers), 5 data pins over the slew limit, 36 spacing markers beside the wide clock wires on
  M6 and M7, and the IR check's figure at the partitions' centre nodes (a limit of the command).
  Its taps lay within 10.2 ps at SS, and the flat run on it met setup and hold at every
  partition boundary. The GDS that would be handed over today is that top's, without the mends.
  A top on the current partitions is placed, given its tree and routed with no marker (global
  route -43.2 ps at SS after repair; taps 299.0 to 315.5 ps at SS before the ECO's balance);
  its ECO rounds, finishing, GDS and sign-off have not run (runs/tlb_xbar-rebuild.rst).
  The top's flow now has a second ECO round on extracted parasitics and routes the wide clock
  wires at the kit's 72 nm spacing (commit 9217a61); neither has run to the end on a top yet.
  The top's constraints hold at 0 every input that a constant output of the crossbar partition
  drives, the upper bit of each lookup tag's source among them (commit 07c674c): the top's
  early check on both partitions' placement views passes constrained, and CI runs it. The
  top's recorded core and die areas are those of the top of 2026-12-25 and stand on the pending
  list until a whole run of the top records the current outline's (runs/gurk_tlb-constants.rst).

![Crossbar partition, rebuilt](runs/tlb_xbar-final.png)

The crossbar partition as rebuilt on 2026-12-28: the parking SRAM near the south edge, the logic
around it.

**RTL freeze.** The RTL was frozen at commit 4bf1c37. Later RTL changes need a reason from a
report, a review or a failing test. The request station's late select (commit c1f38f2) fixed a
setup miss of the top's sign-off with the same function. The miss-merge table's set hold and
answer rule, the walk-credit order in the top's fill steering and the miss queue's per-bank
throttle (merged at commits 73555c6 and e3f5f35, with 578c22b and 1f8f934) mend faults I6 to
I8, and the response-credit rule (commits 1df6bc2 and cd44886) faults I9 and I10, each with a
bench case that fails on the RTL before it. Sixteen places in each port's response buffer
(commit 77302d3) keep the hit latency at 10 cycles beside nine of the port's waiting misses,
again with a bench case that fails before it. Storing each miss queue slot's bank (commit
c75ab06) and writing the answer mark a cycle after its fill passes the table (commit 0bc7624)
follow the crossbar partition's timing reports, with the same function. The checks of the miss
queue, the response buffers and the parking words are assertions outside synthesis.

The floorplans of the current netlists give these outlines (the crossbar partition's at 46% of
its netlist, 10,018.4 um2 with taps and the SRAM; the die follows from the outlines, the
channels and the margins):

| Level | Outline (um) | Area (um2) |
|---|---|---|
| `tlb_bank` (four instances) | 122.472 x 135.000 | 16,533.7 |
| `tlb_xbar` | 150.120 x 150.120 | 22,536.0 |
| `gurk_tlb` (die) | 436.320 x 436.320 | 190,375.1 |

## Targets and results

Figures come from the runs named in the last column:

- "CI run": `make ci` on commit 7fd486c in a fresh clone with an empty HOME, 9 passed, 0 failed
  (42 minutes beside layout runs). Later commits change documents, records and the pending list.
- "Bank sign-off": `signoff run signoff/tlb_bank.toml` on the bank rebuilt on 2026-12-27, in the
  checkout of commit 41360da, SIGNOFF PASS, 29 passed, its figures within the record of its run
  in the checkout of commit 12e7fc8.
- "Crossbar sign-off": `signoff run signoff/tlb_xbar.toml --record` on the crossbar partition
  rebuilt on 2026-12-28, in the checkout of commit 47a1733, SIGNOFF FAIL (24 passed; sdc,
  exceptions, clocks and constrained failed on the constraint audit's time-out). Port skew and
  clock slew are from the seventh build's run in the checkout of commit 1e9fcae.
- "Own checks": `make -k clock-targets-LEVEL area-targets-LEVEL scan-shift-LEVEL` on those two
  layouts (runs/tlb_xbar-leaves.rst; the crossbar partition's as rebuilt in
  runs/tlb_xbar-rebuild.rst), all passing.
- "Last top": the top of 2026-12-25 on the bank of 18894b9 and the crossbar partition's third
  build, with its whole sign-off in the checkout of commit 0bc7624 (SIGNOFF OPEN, 24 passed) and
  the routed checks `make top-taps` and `make -k clock-targets-gurk_tlb area-targets-gurk_tlb
  scan-shift-gurk_tlb flat-timing ir-partitions` on it (runs/gurk_tlb-mends.rst). Its figures
  are of a layout of the earlier RTL and earlier partitions.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits per cycle, uniform resident workload, eight ports | 3.2 or more | 3.729 | CI run |
| Hit latency, incl. one port streaming 32 back-to-back hits, one streaming 40 beside misses on other banks, and one streaming 40 with nine of its own misses waiting | 10 cycles or less | 10 | CI run |
| Bench runs passing | all 12 | 12 | CI run |
| Mutants caught, top / bank / crossbar partition | 85% and 70% (control) | 93.3% / 85%, 100% / 100%, 93.3% / 90% | CI run |
| Line and branch coverage, top / bank / crossbar partition | 90% | 99.9% / 97.9%, 100% / 100%, 100% / 97.9%, no exclusions | CI run |
| Bank, setup and hold at SS and FF, both modes, extracted | 0 ps or more | +7.3 ps setup, +0.7 ps hold | Bank sign-off |
| Bank, static IR drop | 1% (the partition's share of 3%) | 0.40% | Bank sign-off |
| Bank, DRC, LVS, clocks, equivalence, gate simulation | pass | pass | Bank sign-off |
| Crossbar partition, setup and hold, extracted | 0 ps or more | setup +6.0 ps at SS, hold +2.4 ps at FF, pass | Crossbar sign-off |
| Crossbar partition, port skew and clock slew | 45.5 ps, 60 ps | pass, clock slew at TT within 60 ps on every register clock pin (the sixth build: 88.7 ps on 80) | Crossbar sign-off |
| Crossbar partition, static IR drop | 1% | pass | Crossbar sign-off |
| Crossbar partition, DRC, LVS, equivalence, gate simulation | pass | pass | Crossbar sign-off |
| Crossbar partition, die area (goal) | 22,080 to 22,990 um2 | 22,536 um2, pass | Crossbar sign-off |
| SRAM clocks ahead of their driving registers | 30 to 50 ps at SS | bank 40.6 to 49.8 ps, crossbar partition 38.7 ps; every driving register clocked after its SRAM at FF; pass | own checks |
| Hold buffers, share of cell area | under 10% | bank 8.31%, crossbar partition 9.55% | own checks |
| SLVT share of cells | at most 32% | bank 2.79%, crossbar partition 10.63% | own checks |
| Utilization as the outline is sized (scan netlist, taps and SRAMs), bank / crossbar partition | 52% / 46%, within one point | 51.73% / 45.45%, pass; placed 52.04% / 47.91%, final 53.08% / 55.10% | own checks |
| Skew within a partition | 80 ps | bank 51.6 ps at SS, 47.3 ps at FF; crossbar partition 32.8 ps at SS, 31.8 ps at FF | own checks |
| Crossbar partition, clock pin to its latest register | 200 ps (plan) | 278.0 ps at SS, 175.0 ps at FF from the clock source (the pin's driving cell included) | own checks |
| Scan shift through every chain | every chain | bank 8 chains (1,876 flops), crossbar partition 20 (15,088 flops), on final netlists: pass | own checks |
| Top, setup and hold, extracted | 0 ps or more | setup -30.6 ps at SS (11 endpoints), hold -7.6 ps at FF (14) (pending) | Last top |
| Top, slew | 320 ps | 5 data pins over at SS, worst 342.6 ps (pending) | Last top |
| Top, static IR drop | 2% | sign-off 3.60% VDD, 3.90% VSS, each at the one node where the check puts a bank's whole current (pending, tool); own check with each partition's current on its pins 1.38% VDD, 1.05% VSS, pass | Last top |
| Top, DRC and LVS | no error beyond a stock block's | pass; the router check finds 36 spacing markers beside the wide clock wires on M6 and M7 (pending) | Last top |
| Arrival spread across the five taps | 20 ps | 10.2 ps at SS, 7.6 ps at FF | Last top |
| Insertion delay, `clk` pin to any flop | 595 ps | 582.0 ps at SS | Last top |
| Port registers of neighbouring partitions | 100 ps | banks and `u_xbar` 66.1 to 81.4 ps, the top and `u_xbar` 87.4 ps at SS | Last top |
| Flat timing, all levels, SS and FF | 0 ps | func SS setup -46.3 ps on 25 endpoints inside the levels; FF hold -7.6 ps on 14 cluster inputs; every partition boundary met (pending) | Last top |
| Four-state reset simulation | no control output unknown | RTL and the netlists of every level: pass | doc/verification.rst |

## Open items

- The crossbar partition's whole sign-off with three times the tool's hour: every check but the
  four that read the constraint audit passed on this layout, and the audit ran past the hour.
- The top of the current partitions: it is routed (runs/tlb_xbar-rebuild.rst); both ECO rounds,
  finishing, its whole sign-off, the flat run and the routed checks (taps after the balance,
  insertion delay, neighbouring port-register skew, scan shift through both partitions) have
  not run. On the routed top the crossbar partition's tap is at 311.7 ps at SS, which with the
  partition's 278.0 ps from its clock source puts its latest register near 568 ps from the
  `clk` pin (an estimate; limit 595 ps).
- The top's recorded core and die areas (pending): the floorplan of commit 07c674c gives
  189,434 and 190,375 um2, within the die-area goal, and runs/signoff.csv holds 180,149 and
  181,067 um2 from the top of 2026-12-25. The crossing check has not run on the current top
  constraints, since it needs the top's final netlist.
- What the last top's sign-off left open (above): setup and hold at the top, data slew, spacing
  markers beside the wide clock wires, and the IR check's figure at the partitions' centre
  nodes, listed as a limit of the command; our own check (`make ir-partitions`) spreads each
  partition's current over its M5 pins and reads 1.38% and 1.05%.
- The crossbar partition's hold buffers take 9.55% of its cell area, against under 10%.
- Surviving mutant without a port case: the miss queue's slot 18 written with tail bit 1 stuck,
  which needs 30 of the 32 slots full; flood parts in a copy of the bench reached 23. Nothing
  holds fill dones back when the queue is full (an RTL assertion guards it in simulation). The
  older survivors are listed in doc/verification.rst.
- Review finding M5 is not mended (doc/design_review.rst): a hold pauses its bank's fills, and
  through the walk-credit order every bank's, for the length of a readout (the crowded traffic
  run waits up to 4,343 cycles for a request).
- The partitions' timing views are optimistic for hold at the top: flat, a hold check into the
  crossbar partition needs 20.1 ps more than the view gives (the view takes the early capture
  clock, carries no derate and assumes an ideal clock edge at the pin), so flat timing, not the
  top's own run, shows those misses.
- The bank's clock pin stands 23 um below its outline's centre, under the SRAM row, against the
  specification's tap at the centre (runs/tlb_bank-pin.rst).
- Cell count: 130,864 over the block in the final databases of 2026-12-25, taps and end caps
  apart (own area check), about 17% over the specification's 112,000, mostly in the crossbar
  partition (75,421 cells in its seventh build, against a plan of 44,000) (doc/plan.rst).
- Hand-off: the netlists include fill and tap cells, and the constraint files are read with both
  corners loaded, so their ports count from one register for both corners, not each corner's own
  as at sign-off.
- The ECO and swap stages that ran on earlier layouts are in the tree and run as part of every
  build; no script of an ECO that a layout no longer needs is kept outside the build.

## Closed

- Specification of the ports and registers (doc/interface.rst), the plan with its floorplan,
  clocking, budgets and power plan (doc/plan.rst), and the review table (doc/design_review.rst).
- Both Murphi models (`make model`); the message model follows the response-credit rule
  (doc/models.rst).
- The mends of rows I6 to I10 with their bench cases, and sixteen response places per port
  (`test=latency +then=hit_throttle`), reviewed as the plan was (rows M1 to M7, C1 to C3).
- The partition hold budgets split the window and the derate between the two sides (inputs
  -20 ps, outputs -40 ps), and `make signoff` counts a level only on its SIGNOFF PASS line.
- Full RTL of all three levels at full size, frozen: 20 `fakeram_256x128` in four banks and one
  `fakeram7_128x64`, `MMT_ENTRIES` = 16.
- The self-checking top-level bench with its reference model, twelve runs, all passing, with
  mutants and coverage in CI.
- The bank from synthesis to GDS and views, signed off, rebuilt from the committed files on a new
  machine with the same sign-off figures.
- The crossbar partition's clock leaves and gate copies hold at most 20 registers, and its swap
  stage times the ports as sign-off does and gives gates with high clock slew their SLVT master.
- The lock with the outlines' area goals, checked by `signoff lock`; utilization judged as the
  outline is sized; `make handoff` with its manifest and self-test; the integration notes and the
  partition budgets (doc/integration.rst, doc/budgets.rst).

## Building

Tools that the project needs, all on PATH: `signoff` (the sign-off command, which judges every
level), `yosys` (with read_slang), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur` (Debian
package).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage at each level, the bank through placement with its floorplan check, the crossbar partition's placement, and the early constraint checks of every level, the top's on both partitions' placement views. |
| `make place` | Synthesis, floorplan, power grid and placement of all three levels; the top reads the partitions' routed views, or their placement-stage views with `TOP_VIEWS=place`. |
| `make bank-final bank-views` | The bank from placement to GDS, layout picture and views (one Liberty file per corner). |
| `make xbar-final xbar-views` | The same for the crossbar partition (every back-end stage at a pinned eight threads), with an ECO stage on its extracted parasitics between routing and finishing (`make xbar-eco`). |
| `make top-cts top-route top-eco top-final` | The top's clock trunk and H-tree, routing, two ECO rounds on the routed top's extracted parasitics, and the GDS merged with the partitions'. |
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
