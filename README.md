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

**The design is not signed off.** The bank is: its sign-off run gives SIGNOFF PASS, again on a
layout rebuilt from the committed files on a new machine. The crossbar partition is routed to GDS
and views on a new clock tree, balanced at SS and FF, and its sign-off run fails on hold at FF,
setup at SS and slew (see Status). The top was routed, repaired by an ECO stage and streamed on
the crossbar partition's older tree. Sign-off runs of its timing, clock and physical checks (drc,
lvs and the function checks left out) failed on setup, hold, slew, port skew and two tap nets
shorted to a supply strap. Its grid now leaves a gap over every partition's clock pin, and its
rebuild on the new partition views routed with no marker and went through its ECO stage to GDS
(the flow's own extracted timing: setup -14.2 ps at SS, hold -17.7 ps at FF, 7 slew pins); no
sign-off run has been made on it (see Status).

![Routed top](runs/gurk_tlb-final.png)

The routed top after its ECO stage (commit 618fbea, on the crossbar partition's balanced tree): the
four banks at the east and west edges, the crossbar partition at the centre, and the top's own
logic in the channels between them.

**RTL freeze.** The RTL is frozen at commit 4bf1c37. Later RTL changes need a reason from a
report, a review or a failing test. The final floorplans give these outlines:

| Level | Outline (um) | Area (um2) |
|---|---|---|
| `tlb_bank` (four instances) | 122.472 x 135.000 | 16,533.7 |
| `tlb_xbar` | 137.160 x 137.160 | 18,812.9 |
| `gurk_tlb` (die) | 423.360 x 423.360 | 179,233.7 |

## Targets and results

Figures come from the runs named in the last column. "CI run" is `make ci` on commit 1c3cbd4 in
a fresh clone with an empty HOME (8 passed, 0 failed, 29 minutes). The RTL and the bench have
not changed since; the same CI on commit 618fbea, the last commit that changes a script or a
configuration, passed again (8 passed, 0 failed, 33 minutes), and later commits change only
documents, run records, the crossbar partition's layout picture and rows of signoff/pending.
"Bank sign-off" is `signoff run signoff/tlb_bank.toml --record` on the routed bank of commit
5d1eeb0 with the frozen RTL and the bench of 0fb18fc, SIGNOFF PASS (runs/tlb_bank-signoff.rst);
the same run without --record on the bank rebuilt from commit 10a85ee on a new machine gave
SIGNOFF PASS again. "Crossbar sign-off" is the whole run on the crossbar partition routed on its
balanced tree, commit 618fbea (runs/tlb_xbar-signoff.rst, last section), "first crossbar
sign-off" the first whole run on the partition of 7e2d09c, and "own checks"
`make area-targets-tlb_xbar clock-targets-tlb_xbar scan-shift-tlb_xbar` on the partition of
618fbea. "Top sign-off"
is `signoff run signoff/gurk_tlb.toml --only` with the timing, clock and physical checks (drc,
lvs and the function checks left out) on the routed top before its ECO stage, in a checkout of
commit d43acc5 with a build folder of its own (runs/gurk_tlb-signoff.rst), and "top ECO sign-off"
`signoff run signoff/gurk_tlb.toml --only lock,design,grid,parasitics,corners,slack,electrical`
on the top after its ECO stage, commit 0f4c98b (runs/gurk_tlb-eco.rst). Figures marked
(estimate) rest on the partitions' placement-stage views or on parasitics estimated from
placement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits per cycle, uniform resident workload, eight ports | 3.2 or more | 3.691 | CI run |
| Hit latency, incl. one port streaming 32 back-to-back hits | 10 cycles or less | 10 | CI run |
| Bench runs passing | all 12 | 12 | CI run |
| Mutants caught, top / bank / crossbar partition | 85% and 70% (control) | 96.7% / 85%, 100% / 100%, 86.7% / 90% | CI run |
| Line and branch coverage, top / bank / crossbar partition | 90% | 99.8% / 99.4%, 100% / 100%, 100% / 100%, no exclusions | CI run |
| Bank, setup and hold at SS and FF, both modes, extracted | 0 ps or more | +9.3 ps setup, +0.1 ps hold | Bank sign-off |
| Bank, clock latency and skew (sign-off's count) | | 179 ps, 52.5 ps; port skew 16.2 ps | Bank sign-off |
| Bank, static IR drop | 1% (the partition's share of 3%) | 0.47% | Bank sign-off |
| Bank, DRC and LVS | no error beyond a stock block's | pass | Bank sign-off |
| Top, setup and hold, extracted | 0 ps or more | after its ECO stage setup -45.1 ps at SS (10 endpoints), hold -10.3 ps at SS and -14.0 ps at FF (20 endpoints); before it -53.7, -16.1 and -20.7 ps | Top ECO sign-off, Top sign-off |
| Top, slew | 320 ps | 2 pins over at SS after the ECO stage, worst 666.7 ps (a clock gate's test enable); 12 before | Top ECO sign-off, Top sign-off |
| Crossbar partition, setup and hold, extracted | 0 ps or more | setup -38.9 ps at SS, hold -41.5 ps at FF (pending); -7.3 and -25.7 ps on its older tree | Crossbar sign-off, first crossbar sign-off |
| Crossbar partition, port skew and clock slew | 45.5 ps, 60 ps | pass (50.2 ps and 73.8 ps at TT on its older tree) | Crossbar sign-off, first crossbar sign-off |
| Crossbar partition, static IR drop | 1% | pass (0.30% VDD, 0.32% VSS on its older tree) | Crossbar sign-off, first crossbar sign-off |
| Crossbar partition, DRC and LVS | no error beyond a stock block's | pass | Crossbar sign-off |
| SRAM clocks ahead of their driving registers | 30 to 50 ps at SS | bank 33.2 to 52.0 ps, crossbar partition 39.6 ps | runs/tlb_bank-finish.rst, own checks |
| Hold buffers, share of cell area | under 10% | bank 7.38%, crossbar partition 7.95%, top 6.18% of its own cells at its clock tree (routed partition views, commit 618fbea; 10.33% on the top that was routed) | runs/tlb_bank-finish.rst, own checks, runs/gurk_tlb-cts.rst |
| SLVT share of cells | at most 32% | bank 2.97%, crossbar partition 5.32%, top 0.83% at its clock tree | same |
| Utilization, bank / crossbar partition | 52% / 46% | 53.0% / 54.8%, both routed (the crossbar partition fails the check) | same |
| Skew within a partition | 80 ps | bank 57.0 ps (flat estimate); crossbar partition 60.7 ps at SS, 50.8 ps at FF (133.6 and 96.2 ps on its older tree) | runs/gurk_tlb-flat.rst, own checks |
| Crossbar partition, clock source to its latest register | 200 ps from the pin (plan) | 328.6 ps at SS from its clock source, about 307 ps from its pin (314.6 ps from the source on its older tree) | own checks |
| Arrival spread across the five taps | 20 ps | 2.1 ps at SS, 2.8 ps at FF, on the partitions' routed views of 618fbea (estimate: top at its clock tree) | runs/gurk_tlb-cts.rst |
| `clk` pin to any tap | 360 ps | 326.9 to 329.0 ps at SS (estimate, same run) | runs/gurk_tlb-cts.rst |
| Insertion delay, `clk` pin to any flop | 595 ps | top's own registers 521.8 to 576.9 ps at SS at its clock tree (estimate, routed partition views of 618fbea); about 636 ps in the crossbar partition: the crossbar tap's 329.0 ps and the partition's 328.6 ps from its clock source, less the 21.8 ps that its constraints' driver adds ahead of its pin (estimate; flat timing not rerun) | runs/gurk_tlb-cts.rst, own checks |
| Flat timing, both levels, SS and FF | 0 ps | not run on the routed crossbar partition; last estimate func SS setup -26.5 ps, FF hold -32.1 ps | runs/gurk_tlb-flat.rst |
| Scan shift through every chain | every chain | bank 8 chains, crossbar partition 20 on its routed netlist, top 61 with both partitions (placed): pass | doc/verification.rst, own checks |
| Four-state reset simulation | no control output unknown | RTL and the netlists of every level: pass | doc/verification.rst |

## Status

Closed:
- Specification of the ports and registers (doc/interface.rst), the plan with its floorplan,
  clocking, budgets and power plan (doc/plan.rst), and the review table (doc/design_review.rst).
- Both Murphi models (`make model`): the message model found one fault (a re-arm walk racing an
  in-flight replay), fixed before the RTL; the bank pipeline model found none.
- Full RTL of all three levels at full size, frozen: 20 `fakeram_256x128` in four banks and one
  `fakeram7_128x64`, `MMT_ENTRIES` = 16.
- The self-checking top-level bench with its reference model, twelve runs, all passing, with
  mutants and coverage in CI.
- The bank from synthesis to GDS and views, signed off. A rebuild of the bank from the current
  files in a separate build folder gave byte-identical netlist, placement and clock-tree
  databases (the routing stages were not repeated). On a new machine the bank was rebuilt from
  the committed files, its clock-tree database again byte-identical to the one before the
  crossbar partition's tree changes, and its sign-off run gave SIGNOFF PASS again.
- The crossbar partition from synthesis to GDS and views (runs/tlb_xbar-route.rst), with two
  whole sign-off runs; on its balanced tree the clock checks (port skew, clock slew) pass.
- The top's clock trunk and H-tree (flow/cts_top.tcl) with its tap-arrival report, and a top grid
  that the router can work through (runs/gurk_tlb-route.rst).
- The top's tree balanced by register groups, its detailed route on the partitions' routed
  views (103 minutes at eight threads, 6 markers, all at two bank clock pins), its GDS merged
  with the partitions' own, and a sign-off run of its timing, clock and physical checks
  (runs/gurk_tlb-signoff.rst). The GDS merge now compares each partition's GDS with its DEF
  by instance placement.

Open:
- The crossbar partition, routed on a tree balanced at SS and FF (commit 618fbea), passes the
  clock checks and the own skew check (60.7 ps at SS), but its timing is worse than on the older
  tree: hold -41.5 ps at FF on 2,243 inputs into the port queues, setup -38.9 ps at SS on the
  fill input gate's enable, 22 slew pins, and utilization 54.78% against at most 54%
  (runs/tlb_xbar-signoff.rst). The gate misses because the balance delayed the leaves below
  a gate with a trunk instead of the gate. Input hold cannot be closed by data-path delay: the
  endpoints have about 28 ps of setup slack at SS, and a buffer costs 1.8 times its FF delay
  there. The tree is 307 ps deep from the pin against the plan's 200 ps, and the 5% derate
  on it takes most of the window (runs/tlb_xbar-cts.rst).
- The top routed on the crossbar partition's older tree (commit 0f4c98b) misses timing. Before its ECO stage sign-off read setup -53.7 ps at SS and hold
  -20.7 ps at FF, with 12 pins over the slew limit; after it setup -45.1 ps at SS (10 cluster
  inputs into the stations' credit registers), hold -14.0 ps at FF (20 endpoints) and two slew
  pins (runs/gurk_tlb-eco.rst). Port skew at the top's port registers is 74.7 ps at SS against
  45.5 ps (runs/gurk_tlb-signoff.rst).
- Two bank clock pins lay under an M6 strap pair of the top's grid, and the tap nets stayed
  shorted to VDD there after the ECO stage. The grid now has a 6 um gap in its M6 straps over
  every partition's clock pin, with a check that fails on a strap left over one. The top's
  rebuild on the new views routed with 0 markers in 42 minutes, and its ECO stage and GDS
  followed (runs/gurk_tlb-route.rst, last section); no sign-off run has been made on it.
- The top's tree now balances its register groups to their median at both corners, and its
  tree stage repairs hold with a 5 ps margin: hold buffers fell from 10.33% to 6.18% of its own
  cells, but on the routed views its registers hang 35 ps after the partitions' port registers
  even from the earliest trunk net, so the tree of its own registers must get shallower
  (runs/gurk_tlb-cts.rst). Its routing and ECO stages now repair slew with scan_en free, which
  has not been run yet.
- The grid check passes on the top after its ECO stage (the trunk and H-tree buffers have their
  supplies again); ir has not run on it.
- drc and lvs at the top, the function checks on its final netlist, flat timing on the routed
  levels and the own target checks at the top have not been run.
- The bank's SRAM way 0 leads its drivers by 52.0 ps at SS (window 30 to 50 ps), and its hold
  margin at sign-off is only +0.1 ps.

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
| `make xbar-final xbar-views` | The same for the crossbar partition (routing at a pinned eight threads). |
| `make top-cts top-route top-eco top-final` | The top's clock trunk and H-tree, routing, the ECO stage on the routed top, and the GDS merged with the partitions'. |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` at each level and the project's own checks. |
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
| doc/ | specification, plan, review table, unit descriptions, integration notes |
| runs/ | table of runs, records of the runs that decided something, sign-off figures |
| tests/cases/ | scenarios from the model checker's counterexamples and the bench's findings |
