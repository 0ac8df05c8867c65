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

**The design is not signed off.** The bank is: its sign-off run gives SIGNOFF PASS. The crossbar
partition stops after its clock tree, and the top has been placed, given its H-tree and routed
once, without a clean detailed route (see Status).

## Targets and results

Figures come from the runs named in the last column. "CI run" is `make ci` on commit
a27e94d in a fresh clone with an empty HOME (8 passed, 0 failed, 26 minutes); later commits changed
only documents and run records. "Bank sign-off" is
`signoff run signoff/tlb_bank.toml --record` on the routed bank of commit 5d1eeb0 with the RTL of
a27e94d, SIGNOFF PASS (runs/tlb_bank-signoff.rst).
Figures marked (estimate) rest on the partitions' placement-stage views or on parasitics estimated
from placement.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits per cycle, uniform resident workload, eight ports | 3.2 or more | 3.691 | CI run, top level |
| Hit latency, incl. one port streaming 32 back-to-back hits | 10 cycles or less | 10 | CI run, top level |
| Bench runs passing | all 12 | 12 | CI run |
| Mutants caught, top / bank / crossbar partition | 85% and 70% (control) | 93.3% / 80%, 93.3% / 95%, 86.7% / 80% | CI run |
| Line and branch coverage, top / bank / crossbar partition | 90% | 99.8% / 99.4%, 100% / 100%, 100% / 100% | CI run |
| Bank, setup and hold at SS and FF, both modes, extracted | 0 ps or more | +9.3 ps setup, +0.1 ps hold | Bank sign-off |
| Bank, clock latency and skew (sign-off's count) | | 179 ps, 52.5 ps; port skew 16.2 ps | Bank sign-off |
| Bank, static IR drop | 1% (the partition's share of 3%) | 0.47% | Bank sign-off |
| Bank, DRC and LVS | no error beyond a stock block's | pass | Bank sign-off |
| Bank, SRAM clocks ahead of their driving registers | 30 to 50 ps at SS | 33.2 to 52.0 ps | runs/tlb_bank-finish.rst |
| Hold buffers, share of cell area | under 10% | bank 7.38%, crossbar partition 7.18% (clock tree), top 9.70% of its own cells, 7.69% of the block (estimate) | runs/tlb_bank-finish.rst, runs/tlb_xbar-cts.rst, runs/gurk_tlb-checks.rst |
| SLVT share of cells | at most 32% | bank 2.97%, crossbar partition 1.41%, top 0.66% | same |
| Utilization, bank / crossbar partition | 52% / 46% | 53.0% routed / 48.0% placed | runs/tlb_bank-finish.rst, runs/tlb_xbar-place.rst |
| Setup WNS after placement, SS | no worse than -45 ps | bank 0 placed, -34.5 on global routes; crossbar partition 0 placed, -42.7 on global routes; top 0.0 placed, -17.5 on global routes (estimate) | runs/*-place.rst |
| Crossbar partition after its clock tree and global route | 0 ps | setup -15.0 ps, hold -37.0 ps at FF | runs/tlb_xbar-route.rst |
| Arrival spread across the five taps | 20 ps | 4.4 ps at SS, 4.5 ps at FF (estimate) | runs/gurk_tlb-taps.rst |
| `clk` pin to any tap | 360 ps | 327.3 to 331.7 ps at SS (estimate) | runs/gurk_tlb-taps.rst |
| Insertion delay, `clk` pin to any flop | 595 ps | 732.9 ps, in the crossbar partition (estimate) | runs/gurk_tlb-flat.rst |
| Skew within a partition / between neighbouring port registers | 80 ps / 100 ps | bank 57.0, crossbar partition 192.4 / 119.3 ps (estimate) | runs/gurk_tlb-flat.rst |
| Flat timing, both levels, SS and FF | 0 ps | func SS setup -26.5 ps, hold -19.5 ps; func FF hold -32.1 ps, outputs of the crossbar partition into the top (estimate) | runs/gurk_tlb-flat.rst |
| Scan shift through every chain | every chain | bank 8 chains, crossbar partition 20, top 61 with both partitions: pass | doc/verification.rst |
| Four-state reset simulation | no control output unknown | RTL and the netlists of every level: pass | doc/verification.rst |

## Status

Closed:
- Specification of the ports and registers (doc/interface.rst), the plan with its floorplan,
  clocking, budgets and power plan (doc/plan.rst), and the review table (doc/design_review.rst).
- Both Murphi models (`make model`): the message model found one fault (a re-arm walk racing an
  in-flight replay), fixed before the RTL; the bank pipeline model found none.
- Full RTL of all three levels at full size: 20 `fakeram_256x128` in four banks and one
  `fakeram7_128x64`. `MMT_ENTRIES` is 16, the setting nearest the crossbar partition's
  22,000-cell estimate.
- The self-checking top-level bench with its reference model, twelve runs, all passing, with
  mutants and coverage in CI.
- The bank from synthesis to GDS and views, signed off: its whole sign-off run gives SIGNOFF
  PASS, with its figures in runs/signoff.csv.
- The top's clock trunk and H-tree (flow/cts_top.tcl) with its tap-arrival report.

Open:
- The crossbar partition misses timing after its clock tree. The allocator's twenty levels of
  logic miss the clock gates' enables by up to 80 ps, its tree reaches 365 ps from the pin
  against the 200 ps budget, and its skew is 225 ps. The allocator needs RTL work before the
  partition can be routed, so the RTL is not frozen.
- The top has been routed once on the partitions' placement-stage views. Its first detailed
  route pass ended with 7,884 violations after 62 minutes, most likely because of the top grid's
  via stacks, so no top GDS or top sign-off run exists. The flat hold misses at FF between the
  crossbar partition's outputs and the top's stations come from the partition's late tree.
- Flat timing and the clock targets have run only on estimated parasitics of the crossbar
  partition and the top.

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
| `make xbar-final xbar-views` | The same for the crossbar partition. |
| `make top-cts top-route top-final` | The top's clock trunk and H-tree, routing, and the GDS merged with the partitions'. |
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
