#!/usr/bin/env python3
"""Simulation copies of level netlists and the kit cell models that they need, for Icarus."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Physical cells carry no logic, and Icarus needs no model for what is left out.
    copies = []
    for index, netlist in enumerate(arguments.netlists):
        path = Path(netlist)
        if not path.exists():
            print(f"RESET-X FAIL netlist {path} is missing")
            return 1
        kept = [line for line in path.read_text().splitlines(keepends=True) if not PHYSICAL.match(line)]
        stripped = work / f"netlist{index}_{path.stem}.v"
        stripped.write_text("".join(kept))
        modules = scan_shift.read_netlist(stripped)
        copies.append(scan_shift.simulation_copy(stripped, modules, work / f"netlist{index}_{path.stem}_renamed.v"))

    # Liberty functions and the clock gates; the SRAMs come from the design's own models
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    scan_shift.cell_models(platform, work)
    (work / "kit_cells.v").write_text((work / "liberty_cells.v").read_text() + (work / "clock_gates.v").read_text())
    (work / "files.txt").write_text("".join(f"{copy}\n" for copy in copies) + f"{work / 'kit_cells.v'}\n")
    for netlist, copy in zip(arguments.netlists, copies):
        print(f"read {netlist} as {copy}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except scan_shift.CheckError as error:
        print(f"RESET-X FAIL {error}")
        sys.exit(1)
