# Gurk-TLB

The Gurk-TLB is the shared L2 TLB of a GPU's memory-management unit. It serves the L1 TLBs of
eight shader clusters with sectored entries (one 1 MB virtual block as 16 subpages of 64 KB) in
four banks, merges misses per block, walks the page table once per block and merges partial
fills by read-modify-write. It is built from SystemVerilog to GDS in ASAP7 at 1.1 GHz as a top
level (`gurk_tlb`) with a hardened crossbar partition (`tlb_xbar`) and four instances of a
hardened bank (`tlb_bank`), about 112,000 cells and 21 SRAMs.

The design is **not signed off**. See Status below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hits per cycle, uniform resident workload | 3.2 or more | not yet measured | |
| Hit latency | 10 cycles or less | not yet measured | |

## Status

Nothing has been built yet.

## Building

Tools that the project needs, all on PATH: `signoff` (the sign-off command), `yosys` (with
read_slang), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | The test command: the checks that CI runs on every landing. |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` and the project's own checks. |
| `make model` | The Murphi models of the protocol (outside CI). |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of all three levels, one module per file |
| tb/ | reference model and top-level testbench |
| model/ | Murphi models of the miss-merge protocol and the bank pipeline |
| flow/ | synthesis, floorplan, power grid, placement scripts and constraints |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, plan, review table, integration notes |
| runs/ | table of runs and short records |
| tests/cases/ | test inputs written by the project |
