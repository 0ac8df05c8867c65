# Gurk-TLB

The Gurk-TLB is the shared L2 TLB of a GPU's memory-management unit. It serves the L1 TLBs of
eight shader clusters with sectored entries, each covering one 1 MB virtual block as 16
subpages of 64 KB, in four banks. Misses are merged per block, the page table is walked once per
block, and partial fills are merged into the bank by read-modify-write. It is built from
SystemVerilog toward GDS in ASAP7 at 1.1 GHz as a top level (`gurk_tlb`) with a hardened
crossbar partition (`tlb_xbar`) and four instances of a hardened bank (`tlb_bank`), with 21
SRAMs.

![Crossbar partition after placement](runs/tlb_xbar-place.png)

The crossbar partition after placement (flops blue, logic green, the parking SRAM grey).

**The design is not signed off.** Every level is synthesized and placed at full size; the
routed layouts, the clock trees and the full `signoff` runs are not finished (see Status).

## Targets and results

Figures come from the runs named in the last column. "CI run" is `make ci` on commit 88c530f in a
fresh clone (8 passed, 0 failed, 26 minutes); later commits changed only documents.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits per cycle, uniform resident workload, eight ports | 3.2 or more | 3.683 | CI run, `signoff --only bench`, top level |
| Hit latency, incl. one port streaming 32 back-to-back hits | 10 cycles or less | 10 | CI run, same |
| Bench runs passing | all 11 | 11 | CI run, same |
| Mutants caught, top level | 85% / 70% | 86.7% / 75% | CI run, `signoff --only mutants` |
| Mutants caught, bank | 85% / 70% | 50% / 65% | CI run; in signoff/pending |
| Mutants caught, crossbar partition | 85% / 70% | 83.3% / 80% | CI run; in signoff/pending |
| Early constraint checks, three levels | pass | pass | CI run, `signoff --early` |
| Setup WNS after placement, bank, SS | no worse than -45 ps | +30.4 ps placed, -32.3 ps on global routes | runs/tlb_bank-place.rst |
| Setup WNS after placement, crossbar partition, SS | no worse than -45 ps | -0.2 ps placed, -32.2 ps on global routes | runs/tlb_xbar-place.rst |
| Setup WNS after placement, top, SS | no worse than -45 ps | not yet placed | |
| Bank utilization | 52% | 52.5% | runs/tlb_bank-place.rst |
| Crossbar partition utilization | 46% | 49.4% at 32 table entries | runs/tlb_xbar-place.rst |
| Insertion delay, tap spread, skews | 595 ps, 20 ps, 80 / 100 ps | bank tree only: 172 ps, skew 68 ps | bank clock-tree run, not yet recorded |
| Hold buffers, SLVT | under 10%, at most 32% | bank after its tree: 6.2%, 0.7% | same |
| Static IR drop | 1% per partition, 2% top | not yet measured | |

## Status

Closed:
- Specification of the ports and registers (doc/interface.rst), the plan with its floorplan,
  clocking, budgets and power plan (doc/plan.rst), and the review table (doc/design_review.rst).
- Both Murphi models (`make model`): the message model found one fault (a re-arm walk racing an
  in-flight replay), fixed before the RTL; the bank pipeline model found none.
- Full RTL of all three levels at full size: 20 `fakeram_256x128` in four banks and one
  `fakeram7_128x64`. `MMT_ENTRIES` is 16, the setting nearest the crossbar partition's 22,000-cell
  estimate (doc/plan.rst, section Levels).
- The self-checking top-level bench with its reference model, 11 runs, all passing.
- Constraints by level and mode, and the flow's synthesis, floorplan, pins, macro placement,
  power grid and placement scripts.

Open:
- Mutant scores below the bars in the bank and the crossbar partition (signoff/pending); the
  bench needs directed tests for the pseudo-LRU victim, stale fills of an old page table and
  several state bits. The top level's draw passes.
- The top level is floorplanned but not yet placed; the partitions are placed and the bank has a
  clock tree, but no level is routed, so no level has a GDS or a full `signoff` run.
- The bank's worst path on global routes (-32 ps) runs through the tag compare into the way
  select in the same cycle; the way select belongs in the next stage.
- The cell counts differ from the plan's estimates: bank 8,462 (estimate 20,000), crossbar
  partition 46,377 (22,000), top 12,746 (10,000), at first synthesis.
- Scan chains are stitched in the bank only; the scan shift simulation, flat timing and the
  target scripts exist under scripts/ but have not run on routed databases.

## Building

Tools that the project needs, all on PATH: `signoff` (the sign-off command, which judges every
level), `yosys` (with read_slang), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur` (Debian
package).

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants at each level, the bank through placement with its floorplan check, and the early constraint checks of every level. |
| `make place` | Synthesis, floorplan, power grid and placement of all three levels. |
| `make bench` | The bench's runs under Verilator, outside `signoff`. |
| `make reset-x` | The four-state reset simulation (Icarus). |
| `make model` | The Murphi models of the protocol (outside CI). |

The file lists of design.json and designs/*.json are written by scripts/design_files.py from
rtl/ and tb/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of all three levels, one module per file; rtl/models/ the SRAM simulation models |
| tb/ | reference model and top-level testbench |
| model/ | Murphi models of the miss-merge protocol and the bank pipeline |
| flow/ | synthesis, floorplan, pins, power grid, placement and back-end scripts, constraints in flow/sdc/ |
| scripts/ | CI entry, floorplan check and the project's own target checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, plan, review table, unit descriptions, integration notes |
| runs/ | records of the runs that decided something |
| tests/cases/ | scenarios from the model checker's counterexamples |
