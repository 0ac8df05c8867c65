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
layout rebuilt from the committed files on a new machine. The crossbar partition, rebuilt from
placement, passes every check of its recorded sign-off run but slack (input hold at FF into its
port queues) and electrical (9 slew pins); a new ECO stage for it halved that hold miss in total
(50.0 to 26.0 ns at FF) in a trial and is not yet in a layout of record (see Status). The top, rebuilt on that partition's
views with its tree by regions, tie cells, wide-rule trunk, default-rule taps and the tap
balance, routed with no marker and had a whole sign-off run: SIGNOFF FAIL, 21 checks passed,
LVS and DRC clean and hold met at every corner; setup at SS (-49.1 ps on 18 cluster inputs), port
skew, 8 slew pins, 12 spacing markers on clock nets and IR drop at the partitions' centre
nodes stay open; in the main checkout the verdict is SIGNOFF OPEN, every miss on the pending
list (see Status).

![Routed top](runs/gurk_tlb-final.png)

The routed top after its ECO stage (commit 2c84251, on the crossbar partition of d2cbf92): the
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
not changed since; the same CI on commit 238f37b, after the last commit that changes a script
(2c84251), passed again (8 passed, 0 failed, about 25 minutes), and later commits change only
documents, run records, the top's layout picture, runs/signoff.csv and rows of signoff/pending.
"Bank sign-off" is `signoff run signoff/tlb_bank.toml --record` on the routed bank of commit
5d1eeb0 with the frozen RTL and the bench of 0fb18fc, SIGNOFF PASS (runs/tlb_bank-signoff.rst);
the same run without --record on the bank rebuilt from commit 10a85ee on a new machine gave
SIGNOFF PASS again. "Crossbar sign-off" is the recorded whole run on the crossbar partition
rebuilt with the tie naming fix and the test enables' slew repair, layout of commits d2cbf92 and
8888dcc (runs/tlb_xbar-signoff.rst, last section), "cloned-gate crossbar sign-off" the run on its
layout of 7864c04, and "own checks"
`make -k clock-targets-tlb_xbar area-targets-tlb_xbar scan-shift-tlb_xbar` on the partition of
d2cbf92. "Crossbar ECO trial" is the partition's new ECO stage (commit 4999b94) on that layout,
with a sign-off run stopped after its timing and netlist checks (runs/tlb_xbar-eco.rst, last
section). "Top whole sign-off" is `signoff run signoff/gurk_tlb.toml --record` with every
check on the top rebuilt on that crossbar partition with the regional tree, tie cells, wide-rule
trunk, default-rule taps and the tap balance, in a checkout of commit 2c84251 with a build folder
of its own (runs/gurk_tlb-signoff.rst, last section; runs/gurk_tlb-route.rst, last section), and
"earlier top whole sign-off" the same run on the top rebuilt from commit 618fbea. "Routed checks"
are `make top-taps` and `make -k checks` on that same top and partitions, in the same checkout
(runs/gurk_tlb-checks.rst, runs/gurk_tlb-flat.rst and runs/gurk_tlb-taps.rst, last
sections). Figures marked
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
| Top, setup and hold, extracted | 0 ps or more | setup -49.1 ps at SS (18 endpoints, cluster inputs into the stations' credit registers); hold met at every corner (-21.1 and -6.8 ps on the top of 618fbea) | Top whole sign-off, earlier top whole sign-off |
| Top, slew | 320 ps | 8 pins over at SS, worst 408.7 ps at the input of a top region's clock buffer (2 at TT and FF) | Top whole sign-off |
| Top, port skew | 45.5 ps | 71.8 ps at SS, 132 of 1,669 port registers over (`u_registers.address_q[10]`) | Top whole sign-off |
| Top, static IR drop | 2% | 3.52% VDD, 4.26% VSS, each at the one node that carries a bank's whole current (main-checkout run of the same top) | Top whole sign-off |
| Top, DRC and LVS | no error beyond a stock block's | pass (4 width markers and one short on the top of 618fbea) | Top whole sign-off |
| Top, function checks (bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass | Top whole sign-off |
| Crossbar partition, setup and hold, extracted | 0 ps or more | setup +0.4 ps inside, output setup -19.4 ps at SS; hold -42.9 ps at FF (2,291 port inputs), -32.3 ps at SS (pending); after the ECO stage hold -37.5 ps at FF and -23.2 ps at SS, input setup -21.1 ps; -23.2 and -40.8 ps on the cloned-gate tree | Crossbar sign-off, Crossbar ECO trial, cloned-gate crossbar sign-off |
| Crossbar partition, slew | 320 ps | 9 pins at SS, worst 378.2 ps (229 pins, worst 798.6 ps, on the cloned-gate tree) | Crossbar sign-off, cloned-gate crossbar sign-off |
| Crossbar partition, port skew and clock slew | 45.5 ps, 60 ps | pass: 34.4 ps at SS, 57.8 ps at TT | Crossbar sign-off |
| Crossbar partition, static IR drop | 1% | pass (0.32%) | Crossbar sign-off |
| Crossbar partition, DRC and LVS | no error beyond a stock block's | pass | Crossbar sign-off |
| SRAM clocks ahead of their driving registers | 30 to 50 ps at SS | bank 33.2 to 52.0 ps, crossbar partition 39.5 ps | runs/tlb_bank-finish.rst, own checks |
| Hold buffers, share of cell area | under 10% | bank 7.38%, crossbar partition 6.80%, top 11.61% of its own cells after its ECO stage (7.40% at its clock tree), 7.88% over the block | routed checks |
| SLVT share of cells | at most 32% | bank 2.97%, crossbar partition 8.09%, top 1.49%, block 5.20% | routed checks |
| Utilization, bank / crossbar partition | 52% / 46% | 53.0% / 53.9%, both routed | own checks |
| Skew within a partition | 80 ps | bank 57.0 ps; crossbar partition 66.4 ps at SS, 55.1 ps at FF | routed checks, own checks |
| Crossbar partition, clock source to its latest register | 200 ps from the pin (plan) | 310.8 ps at SS from its clock source | own checks |
| Arrival spread across the five taps | 20 ps | routed and flat 13.5 ps at SS, 4.1 ps at FF, after the tap balance | routed checks, runs/gurk_tlb-taps.rst |
| `clk` pin to any tap | 360 ps | 301.8 to 315.3 ps at SS, routed | routed checks, runs/gurk_tlb-taps.rst |
| Insertion delay, `clk` pin to any flop | 595 ps | 592.5 ps at SS, in the crossbar partition; top's own registers at most 551.3 ps | routed checks |
| Port registers of neighbouring partitions | 100 ps | 111.1 ps at SS (`u_bank0` and `u_xbar`), 106.5 ps (`u_bank1` and `u_xbar`), 74.4 ps at FF | routed checks |
| Flat timing, all levels, SS and FF | 0 ps | func SS setup -128.8 ps (127 endpoints), func FF hold -17.1 ps (1,472, into the crossbar partition), shift FF hold -5.7 ps (8) | routed checks |
| Scan shift through every chain | every chain | bank 8 chains, crossbar partition 20, top 61 through both partitions (24,017 flops), all on final netlists: pass | routed checks |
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
- The crossbar partition from synthesis to GDS and views (runs/tlb_xbar-route.rst), with three
  whole sign-off runs; on its last two trees the clock checks (port skew, clock slew) pass, and
  on the last its drc, lvs, ir and routing checks and its own utilization check pass too.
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

Open:
- The crossbar partition, rebuilt with the tie naming fix and the test enables' slew repair
  (layout of commits d2cbf92 and 8888dcc), passes every check of its recorded sign-off run but
  slack and electrical: structure, clocks (port skew 34.4 ps), DRC, LVS, IR (0.32%) and setup
  inside the partition pass, and its own skew (66.4 ps at SS), SRAM lead (39.5 ps), hold-buffer
  (6.80%) and utilization (53.91%) checks pass (runs/tlb_xbar-signoff.rst, last section). Open:
  hold -42.9 ps at FF on 2,291 inputs into the port queue entries, output setup -19.4 ps, and 9
  slew pins. The entries' registers come up to 29 ps after the mean clock latency at FF, and the
  inputs' early budget counts from a register at the mean; the entries' feed branches have long
  wires, whose delay scales less between the corners than a buffer's. The flow read this hold at
  -23.7 ps only, since with SS and FF loaded together its reference register is not sign-off's.
  A new ECO stage (commit 4999b94) balances the routed tree and times the ports from each
  corner's mean as sign-off does; on this layout it took the hold to -37.5 ps at FF and -23.2 ps
  at SS, cost input setup (-21.1 ps at SS), and left 13 new nets unrouted with a naming clash
  (runs/tlb_xbar-eco.rst, last section). Both faults are fixed (commit 2c84251); a run of the
  fixed stage was stopped unfinished to free memory for the top's ECO stage. The remedy for what remains is a gate feed with repeaters on its long wires,
  built in the tree stage.
- The top's whole sign-off run on its rebuild with default-rule taps (runs/gurk_tlb-signoff.rst,
  last section) leaves open: setup -49.1 ps at SS on 18 cluster inputs into the stations' credit
  registers; port skew 71.8 ps at SS (132 of 1,669 port registers over, the top's register file
  hanging late on its region's tree); 8 slew pins, the worst the inputs of the buffers of top
  regions 0 and 1 at the west edge, each about 250 um of wire from the branch buffer (repeaters on
  those feeds made the regions 45 ps later in a scratch run, and were not taken); 12 spacing
  markers on M6 and M7 between clock nets and other nets. The same run in the main checkout, beside
  the partitions' own runs, gives SIGNOFF OPEN (23 passed, every miss on the pending list) and
  IR 3.52% on VDD and 4.26% on VSS against 2%, each at the single node at a partition's centre
  where the check puts that partition's whole current; no own check with the current spread
  over the partitions' pins has been written.
- Flat timing and the own checks on the routed levels (runs/gurk_tlb-flat.rst and
  runs/gurk_tlb-checks.rst, last sections) miss on setup at SS into the top's stations (-128.8
  ps), hold at FF into the crossbar partition (-17.1 ps, its own input hold), shift hold at FF
  (-5.7 ps, 8 endpoints), port skew between `u_bank0` or `u_bank1` and the crossbar partition
  (111.1 and 106.5 ps against 100 ps), and the top's hold-buffer share (11.61%).
- The first rebuild of the top on these views put the trunk's wide rule on the tap nets too: the
  router took the crossbar partition's tap net 200 um round on M2, M3 and M5 and the taps spread
  over 120 ps; the ECO stage's new tap delay nets were then left unrouted with no marker. Both
  are fixed (commits c8f7fd5, 2c84251; runs/gurk_tlb-route.rst, last section), and a check after
  each ECO route now stops on any net with pins and no wire.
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
| `make xbar-final xbar-views` | The same for the crossbar partition (routing at a pinned eight threads), with an ECO stage on its extracted parasitics between routing and finishing (`make xbar-eco`). |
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
