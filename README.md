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
layout rebuilt from the committed files on a new machine. The crossbar partition was rebuilt
from placement with every clock gate cloned and routed to GDS and views; its recorded sign-off run
fails on hold at FF, setup at SS, slew on its gate copies' test enables and a netlist naming
fault, and passes the clock, DRC, LVS and IR checks (see Status). The top, rebuilt on the older
partition views with a gap in its
grid over every partition's clock pin, routed with no marker, went through its ECO stage to GDS,
and had its first whole sign-off run: SIGNOFF FAIL, 21 checks passed (the function checks among
them); drc, lvs, routing, ir, slack, clocks and electrical miss (see Status). Fixes for the LVS
short, the drc markers and the tap spread are committed and wait for the next rebuild.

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
not changed since; the same CI on commit 4dd88bb, the last commit that changes a script or a
configuration, passed again (8 passed, 0 failed, about 23 minutes), and later commits change only
documents, run records, the crossbar partition's layout picture, runs/signoff.csv and rows of
signoff/pending.
"Bank sign-off" is `signoff run signoff/tlb_bank.toml --record` on the routed bank of commit
5d1eeb0 with the frozen RTL and the bench of 0fb18fc, SIGNOFF PASS (runs/tlb_bank-signoff.rst);
the same run without --record on the bank rebuilt from commit 10a85ee on a new machine gave
SIGNOFF PASS again. "Crossbar sign-off" is the recorded whole run on the crossbar partition
rebuilt with cloned gates and tie cells, layout of commit 7864c04 (runs/tlb_xbar-signoff.rst, last
section), "balanced-tree crossbar sign-off" the run on its layout of 618fbea, "first crossbar
sign-off" the first whole run on the partition of 7e2d09c, and "own checks"
`make area-targets-tlb_xbar clock-targets-tlb_xbar` on the partition of 7864c04 (its scan
shift on that of 618fbea). "Top sign-off"
is `signoff run signoff/gurk_tlb.toml --only` with the timing, clock and physical checks (drc,
lvs and the function checks left out) on the routed top before its ECO stage, in a checkout of
commit d43acc5 with a build folder of its own (runs/gurk_tlb-signoff.rst), and "top ECO sign-off"
`signoff run signoff/gurk_tlb.toml --only lock,design,grid,parasitics,corners,slack,electrical`
on the top after its ECO stage, commit 0f4c98b (runs/gurk_tlb-eco.rst). "Top whole sign-off" is
`signoff run signoff/gurk_tlb.toml` with every check on the top rebuilt from commit 618fbea
(runs/gurk_tlb-signoff.rst, last section), and "routed checks" `make -k checks` of commit 2eedb1a
on the same top and partitions (runs/gurk_tlb-checks.rst and runs/gurk_tlb-flat.rst, last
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
| Top, setup and hold, extracted | 0 ps or more | setup -21.1 ps at SS (11 endpoints), hold -6.8 ps at FF (11 endpoints); on the older top after its ECO stage -45.1 and -14.0 ps | Top whole sign-off, Top ECO sign-off |
| Top, slew | 320 ps | 7 pins over at SS, worst 433.9 ps (a wire buffer of the ECO stage) | Top whole sign-off |
| Top, static IR drop | 2% | 3.52% VDD, 4.26% VSS, each at the one node that carries a bank's whole current | Top whole sign-off |
| Top, DRC and LVS | no error beyond a stock block's | 4 width markers on the double-width clock wires; one short through the crossbar partition's shared tie net | Top whole sign-off |
| Top, function checks (bench, coverage, mutants, gatesim, equiv, rtl) | pass | pass | Top whole sign-off |
| Crossbar partition, setup and hold, extracted | 0 ps or more | setup -23.2 ps at SS, hold -40.8 ps at FF (pending); -38.9 and -41.5 ps on the balanced tree, -7.3 and -25.7 ps on the first | Crossbar sign-off, balanced-tree and first crossbar sign-off |
| Crossbar partition, slew | 320 ps | 229 pins at SS, worst 798.6 ps, the gate copies' test enables (the tree stage now repairs them) | Crossbar sign-off |
| Crossbar partition, port skew and clock slew | 45.5 ps, 60 ps | pass (50.2 ps and 73.8 ps at TT on its first tree) | Crossbar sign-off, first crossbar sign-off |
| Crossbar partition, static IR drop | 1% | pass (0.30% VDD, 0.32% VSS on its older tree) | Crossbar sign-off, first crossbar sign-off |
| Crossbar partition, DRC and LVS | no error beyond a stock block's | pass | Crossbar sign-off |
| SRAM clocks ahead of their driving registers | 30 to 50 ps at SS | bank 33.2 to 52.0 ps, crossbar partition 39.6 ps | runs/tlb_bank-finish.rst, own checks |
| Hold buffers, share of cell area | under 10% | bank 7.38%, crossbar partition 6.98% (7.95% on the balanced tree), top 11.65% of its own cells after its ECO stage (6.18% at its clock tree), 8.44% over the block | routed checks |
| SLVT share of cells | at most 32% | bank 2.97%, crossbar partition 4.52%, top 0.87%, block 3.79% | routed checks |
| Utilization, bank / crossbar partition | 52% / 46% | 53.0% / 53.8%, both routed (54.8% on the balanced tree) | own checks |
| Skew within a partition | 80 ps | bank 57.0 ps; crossbar partition 76.4 ps at SS, 60.0 ps at FF (60.7 and 50.8 ps on the balanced tree) | routed checks, own checks |
| Crossbar partition, clock source to its latest register | 200 ps from the pin (plan) | 315.4 ps at SS from its clock source, about 294 ps from its pin (328.6 ps from the source on the balanced tree) | own checks |
| Arrival spread across the five taps | 20 ps | routed and flat 26.3 ps at SS, 22.5 ps at FF (2.1 and 2.8 ps at the top's clock tree); the ECO stage's new tap balance gave 16.0 and 14.2 ps in a scratch run | routed checks, runs/gurk_tlb-cts.rst |
| `clk` pin to any tap | 360 ps | 326.9 to 329.0 ps at SS (estimate, same run) | runs/gurk_tlb-cts.rst |
| Insertion delay, `clk` pin to any flop | 595 ps | 608.7 ps at SS, in the crossbar partition; top's own registers at most 566.0 ps | routed checks |
| Port registers of neighbouring partitions | 100 ps | 136.1 ps at SS (`u_bank3` and `u_xbar`), 96.5 ps at FF | routed checks |
| Flat timing, all levels, SS and FF | 0 ps | func SS setup -99.9 ps (146 endpoints), func FF hold -19.1 ps (1,721), shift FF hold -8.2 ps (13) | routed checks |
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
- The top's first whole sign-off run, every check, on its rebuild of commit 618fbea: 21 checks
  pass, among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid and power
  (runs/gurk_tlb-signoff.rst, last section).

Open:
- The crossbar partition, rebuilt with every clock gate cloned and a tie cell for each constant
  output (layout of commit 7864c04), passes the clock, DRC, LVS, IR and routing checks and its own
  skew (76.4 ps at SS) and utilization (53.80%) checks, and its tree is 13 ps shallower (315.4 ps
  from its clock source at SS). Its recorded sign-off run fails on structure: the tie step moved
  `walk_data[0]` off the net that bears its name, so the netlist gives that port two drivers
  (fixed in commit d2cbf92). Open: hold -40.8 ps at FF on 1,771 inputs into the port queues,
  setup -23.2 ps at SS on the same inputs, and 229 slew pins, the gate copies' test enables,
  which the tree stage now repairs (commit 8888dcc) (runs/tlb_xbar-signoff.rst, last section).
  The input hold comes from the gates' feed: its routed branches differ by 38 ps at FF, while the
  balance evened the groups on placement estimates. A rebuild on both fixes was started from
  placement and is not part of this record. The block's latest flop (608.7 ps against 595 ps)
  and the port skew to the banks (136.1 ps against 100 ps) were measured on the balanced tree.
- The top's whole sign-off run (runs/gurk_tlb-signoff.rst, last section) fails on lvs (four top
  nets shorted through the crossbar partition's shared tie net), drc (double-width clock wires
  on M6 and M7, an even multiple of the minimum width, which the kit forbids), one M6 spacing
  marker, IR drop (3.52% and 4.26% against 2%, each at the one node that carries a bank's whole
  current in the check), setup -21.1 ps and hold -6.8 ps on cluster inputs, 7 slew pins and
  port skew at one register. Fixes committed for the next rebuild: the tie cells, the clock
  wires at three times the minimum width (commits 7864c04, 4b2ac76), and a tap balance in the
  ECO stage (commit a560112; in a scratch run on this top the taps' spread fell from 26.7 to
  16.0 ps at SS and from 22.8 to 14.2 ps at FF).
- Flat timing and the own checks on the routed levels (runs/gurk_tlb-flat.rst and
  runs/gurk_tlb-checks.rst, last sections) miss on setup at SS into the top's stations, hold at
  FF into the crossbar partition, insertion delay, tap spread (the routed west half of the
  H-tree is 22 ps slower), port skew between the banks and the crossbar partition, and the
  top's hold-buffer share (11.65%). Every flat session also fails on the crossbar partition's
  shared tie net, which its SPEF annotates only in part.
- The top's own registers hang 35 ps after the partitions' port registers at its clock tree.
  The tree builder puts a wire of about 90 ps and four delay buffers between the branch's
  buffer and its registers; cloning the top's clock gates in a scratch run made them 80 ps
  later, so that was not taken. A rebuild of the top on the new crossbar views was stopped at
  its clock tree: the fill input gate's 168 registers hung 260 um of wire from it on average, and the tree
  builder padded the other branches with 54 delay buffers to meet them, which put the top's
  registers 274 ps after the port registers. The top's tree now splits its sinks into four
  regions and copies such spread gates (commit 4dd88bb): a scratch run of the stage on the same
  placement hung the top's registers on the root at 478 to 518 ps at SS, mean 496.8 ps against
  503.7 ps for the port registers, with hold buffers at 7.32%; not yet routed
  (runs/gurk_tlb-cts.rst, last sections).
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
