#!/usr/bin/env python3
# Check of every view in a hand-off folder, then its manifest
# python3 scripts/handoff_manifest.py --dir build/handoff --build build
import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("tlb_bank", "tlb_xbar", "gurk_tlb")
PARTITIONS = ("tlb_bank", "tlb_xbar")
CORNERS = ("SS", "FF", "TT")
MODES = ("func", "shift")
PERIODS = {"func": 909.0, "shift": 10000.0}
TAPS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_xbar")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = []
notes = []


def fail(name, message):
    failures.append(f"{name}: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return ""


def stamp(path):
    when = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return when.strftime("%Y-%m-%d %H:%M UTC")


def bits(width):
    if not width:
        return [None]
    high, low = (int(value) for value in width.split(":"))
    step = 1 if high >= low else -1
    return list(range(high, low - step, -step))


# Netlist: port bits of the module and counts of its instances
def read_netlist(path, level):
    ports = {}
    counts = {"instances": 0, "scan flops": 0, "hold buffers": 0, "fill and taps": 0}
    masters = {}
    module = None
    with open(path) as file:
        for line in file:
            if module is None:
                match = re.match(r"module (\S+) \(", line)
                if match:
                    module = match.group(1)
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+);", line)
            if match:
                for bit in bits(match.group(2)):
                    ports[match.group(3) if bit is None else f"{match.group(3)}[{bit}]"] = match.group(1)
                continue
            match = re.match(r" (\S+) (\S+)\s+\(", line)
            if match and match.group(1) not in ("wire", "assign"):
                master, name = match.groups()
                counts["instances"] += 1
                masters[master] = masters.get(master, 0) + 1
                if master.startswith("SDF"):
                    counts["scan flops"] += 1
                if re.match(r"hold\d+$", name):
                    counts["hold buffers"] += 1
                if master.startswith(("FILLER", "TAPCELL")):
                    counts["fill and taps"] += 1
    if module != level:
        fail(os.path.basename(path), f"module {module}, not {level}")
    return ports, counts, masters


# LEF: the macro's size, its pins with their use and layers, obstructions
def read_lef(path):
    macro = size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obs = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "layers": set(), "direction": ""}
            elif words[:2] == ["END", pin] and pin is not None:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "LAYER":
                if in_obs:
                    obstructions.add(words[1])
                elif pin is not None:
                    pins[pin]["layers"].add(words[1])
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pins[pin]["direction"] = words[1]
    return macro, size, pins, obstructions


def read_liberty(path):
    library = cell = None
    pins = {}
    with open(path) as file:
        pin = None
        for line in file:
            match = re.match(r"\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                library = match.group(1)
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            # a bus has a direction of its own, which belongs to no pin
            if re.match(r"\s*bus\s*\(", line):
                pin = None
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                pins[pin] = ""
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin is not None and not pins[pin]:
                pins[pin] = match.group(1)
    return library, cell, pins


# SPEF: design, nets, and a digest without the line that dates it
def read_spef(path):
    design = None
    nets = ends = 0
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for line in file:
            if line.startswith(b"*DATE"):
                continue
            digest.update(line)
            if line.startswith(b"*D_NET"):
                nets += 1
            elif line.startswith(b"*END"):
                ends += 1
            elif line.startswith(b"*DESIGN "):
                design = line.split(b'"')[1].decode()
    return design, nets, ends, digest.hexdigest()


# The flow's parasitics against ours, line by line: the partitions' flow
# extracted before its threshold swaps, so its *I lines may name older cells
def compare_spef(flow, ours):
    if not os.path.exists(flow):
        return "which is missing"
    cells = other = 0
    with open(flow, "rb") as first, open(ours, "rb") as second:
        for left, right in zip(first, second):
            if left == right or left.startswith(b"*DATE"):
                continue
            if left.startswith(b"*I ") and right.startswith(b"*I ") and left.split()[:3] == right.split()[:3]:
                cells += 1
            else:
                other += 1
        if first.read(1) or second.read(1):
            other += 1
    if other:
        return f"{other} lines differ beyond cell names"
    if cells:
        return f"the same but for the cell names on {cells} instance pins"
    return "the same"


def read_sdc(path):
    text = open(path).read()
    clocks = dict(re.findall(r"create_clock -name (\S+) -period (\S+)", text))
    cases = dict((port, value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{(\S+)\}\]", text))
    inputs = set(re.findall(r"set_input_delay .*\[get_ports \{(\S+)\}\]", text))
    outputs = set(re.findall(r"set_output_delay .*\[get_ports \{(\S+)\}\]", text))
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{(\S+)\}\]", text)))
    return clocks, cases, inputs, outputs, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--build", required=True)
    args = parser.parse_args()
    folder, build = args.dir, args.build
    manifest = os.path.join(folder, "MANIFEST.rst")
    rows = []

    def view(name, what, level, source, corner="", mode=""):
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            fail(name, "missing")
            return None
        if os.path.getsize(path) == 0:
            fail(name, "empty")
            return None
        rows.append((name, what, level, source, corner, mode, path))
        return path

    # Databases and the sign-off runs that read the same files
    databases = {}
    for level in LEVELS:
        database = os.path.join(build, level, "final.odb")
        if not os.path.exists(database):
            fail(database, "missing")
            continue
        digest = sha256(database)
        recorded = "no sign-off report"
        report = os.path.join(build, "signoff", level, "report.json")
        if os.path.exists(report):
            try:
                with open(report) as file:
                    data = json.load(file)
            except (OSError, ValueError):
                data = {"verdict": "report unreadable"}
            inputs = data.get("inputs", {})
            key = f"build/{level}/final.odb"
            if key in inputs:
                same = inputs[key] == digest
                recorded = f"{'same' if same else 'another'} database in its sign-off run ({data.get('verdict', 'no verdict')})"
        databases[level] = (database, stamp(database), digest, recorded)

    # Netlists first: every other view is held to their ports
    ports = {}
    netlist_counts = {}
    masters = {}
    for level in LEVELS:
        path = view(f"{level}.v", "netlist with scan flops, hold buffers, fill and tap cells", level,
                    f"{build}/{level}/final.v, which the flow wrote with final.odb")
        if path:
            ports[level], netlist_counts[level], masters[level] = read_netlist(path, level)
            counts = netlist_counts[level]
            notes.append(f"{level}.v: {len(ports[level])} port bits, {counts['instances']} instances "
                         f"({counts['scan flops']} scan flops, {counts['hold buffers']} hold buffers, "
                         f"{counts['fill and taps']} fill and tap cells)")
            if counts["instances"] == 0 or not ports[level]:
                fail(f"{level}.v", "no ports or no instances")
            if counts["scan flops"] == 0:
                fail(f"{level}.v", "no scan flop")

    # GDS and the cell listing of its merge
    path = view("gurk_tlb.gds", "GDS of the assembled top, merged with each partition's own GDS", "gurk_tlb",
                f"{build}/gurk_tlb/final.gds, which the flow wrote from final.def and the partitions' final.gds")
    if path:
        with open(path, "rb") as file:
            if file.read(4) != b"\x00\x06\x00\x02":
                fail("gurk_tlb.gds", "no GDSII header record")
    listing = view("logs/gurk_tlb_gds.txt", "cells of the GDS against each partition's own GDS", "gurk_tlb",
                   "scripts/handoff_gds.py on gurk_tlb.gds")
    if listing:
        text = open(listing).read()
        if not re.search(r"^GDS PASS$", text, re.M):
            fail("logs/gurk_tlb_gds.txt", "the listing does not pass")
        for partition in PARTITIONS:
            match = re.search(rf"^{partition} placed (\d+) times?.*?(\d+) instances of (\d+) cells", text, re.M)
            expected = masters.get("gurk_tlb", {}).get(partition)
            if not match:
                fail("logs/gurk_tlb_gds.txt", f"no line for {partition}")
            elif expected is not None and int(match.group(1)) != expected:
                fail("gurk_tlb.gds", f"{partition} placed {match.group(1)} times, the netlist has {expected}")
            else:
                notes.append(f"gurk_tlb.gds: {partition} placed {match.group(1)} "
                             f"{'time' if match.group(1) == '1' else 'times'}, holding {match.group(2)} instances "
                             f"of {match.group(3)} cells (vias included), as its own GDS does")

    # LEF of every level against its netlist's ports
    for level in LEVELS:
        source = (f"{build}/{level}/{level}.lef, which the flow's views stage wrote from final.odb"
                  if level in PARTITIONS else f"write_abstract_lef on {build}/{level}/final.odb")
        path = view(f"{level}.lef", "abstract with pins, supply pins and obstructions", level, source)
        if not path:
            continue
        macro, size, pins, obstructions = read_lef(path)
        name = f"{level}.lef"
        if macro != level or size is None:
            fail(name, f"macro {macro} with size {size}, not {level}")
        for supply, use in SUPPLIES.items():
            if supply not in pins:
                fail(name, f"no {supply} pin")
            elif pins[supply]["use"] != use or not pins[supply]["layers"]:
                fail(name, f"{supply} is not a {use} pin with shapes")
        signals = {pin for pin, fields in pins.items() if fields["use"] not in SUPPLIES.values()}
        if level in ports and signals != set(ports[level]):
            fail(name, f"{len(signals)} signal pins against {len(ports[level])} port bits of {level}.v, "
                       f"{len(signals ^ set(ports[level]))} differ")
        if not obstructions:
            fail(name, "no obstruction")
        layers = lambda pin: "/".join(sorted(pins[pin]["layers"])) if pin in pins else "none"
        signal_layers = sorted({layer for pin in signals for layer in pins[pin]["layers"]})
        notes.append(f"{name}: {size[0]:.3f} x {size[1]:.3f} um, {len(signals)} signal pins on "
                     f"{'/'.join(signal_layers)}, VDD on {layers('VDD')}, VSS on {layers('VSS')}, "
                     f"obstructions on {len(obstructions)} layers" if size else f"{name}: no size")

    # Liberty of each partition at each corner
    for level in PARTITIONS:
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            path = view(name, "timing model, clock port driven ideally, without derates", level,
                        f"{build}/{level}/{level}_{corner.lower()}.lib, which the flow's views stage wrote "
                        "from final.odb and final.spef", corner)
            if not path:
                continue
            library, cell, pins = read_liberty(path)
            signals = {pin for pin in pins if pin not in SUPPLIES}
            if library != f"{level}_{corner.lower()}" or cell != level:
                fail(name, f"library {library} with cell {cell}")
            if level in ports and signals != set(ports[level]):
                fail(name, f"{len(signals)} pins against {len(ports[level])} port bits of {level}.v")
            wrong = [pin for pin in signals if level in ports and pin in ports[level]
                     and pins[pin] != ports[level][pin]]
            if wrong:
                fail(name, f"{len(wrong)} pins with another direction than the netlist, {wrong[0]} first")
            notes.append(f"{name}: cell {cell} in library {library}, {len(signals)} pins as in the netlist")

    # Parasitics at each corner, compared with each other and with the flow's
    for level in LEVELS:
        digests = {}
        for corner in CORNERS:
            name = f"{level}_{corner}.spef"
            path = view(name, "parasitics from the kit's extraction rules", level,
                        f"extract_parasitics on {build}/{level}/final.odb", corner)
            if not path:
                continue
            design, nets, ends, digest = read_spef(path)
            if design != level or nets == 0 or ends != nets:
                fail(name, f"design {design}, {nets} nets, {ends} ends")
            digests[corner] = digest
        if len(digests) == len(CORNERS):
            alike = len(set(digests.values())) == 1
            notes.append(f"{level}_{{SS,FF,TT}}.spef: {nets} nets; the corners are "
                         f"{'identical' if alike else 'different'} apart from the line that dates them; against the "
                         f"flow's final.spef, {compare_spef(os.path.join(build, level, 'final.spef'), path)}")

    # Constraints in each mode
    for level in LEVELS:
        for mode in MODES:
            name = f"{level}_{mode}.sdc"
            path = view(name, "constraints as read with the clock tree built", level,
                        f"flow/sdc/{level}.sdc read on {build}/{level}/final.odb at SS and FF", "", mode)
            if not path:
                continue
            clocks, cases, inputs, outputs, references = read_sdc(path)
            if "clk" not in clocks or abs(float(clocks["clk"]) - PERIODS[mode]) > 0.01:
                fail(name, f"clk period {clocks.get('clk')}, not {PERIODS[mode]:.0f} ps in {mode}")
            if cases.get("scan_en") != ("1" if mode == "shift" else "0"):
                fail(name, f"scan_en is {cases.get('scan_en')} in {mode}")
            if not inputs or not outputs:
                fail(name, "no input or output delay")
            if level in ports:
                unknown = (inputs | outputs) - set(ports[level])
                if unknown:
                    fail(name, f"delays on {len(unknown)} ports that {level}.v lacks")
            notes.append(f"{name}: clocks {', '.join(f'{clock} {period} ps' for clock, period in clocks.items())}; "
                         f"{len(inputs)} inputs and {len(outputs)} outputs with delays against "
                         f"{', '.join(references) if references else 'the clock edge'}")

    # H-tree script and its tap report
    path = view("cts_top.tcl", "H-tree script of the top (trunk, H-tree, the top's own tree)", "gurk_tlb",
                f"flow/cts_top.tcl, last changed in commit {git('log', '-1', '--format=%h', '--', 'flow/cts_top.tcl') or 'unknown'}")
    if path and os.path.exists("flow/cts_top.tcl") and open(path).read() != open("flow/cts_top.tcl").read():
        fail("cts_top.tcl", "differs from flow/cts_top.tcl")
    path = view("gurk_tlb_taps.rst", "tap-arrival report of the H-tree", "gurk_tlb",
                f"scripts/top_taps.tcl on {build}/gurk_tlb/final.odb and final.spef", "SS, FF")
    if path:
        text = open(path).read()
        for tap in TAPS:
            if not re.search(rf"``{tap}``\n\s+- [0-9.]+\n\s+- [0-9.]+", text):
                fail("gurk_tlb_taps.rst", f"no arrivals for {tap}")
        spread = re.search(r"- spread\n\s+- ([0-9.]+)\n\s+- ([0-9.]+)", text)
        log = os.path.join(folder, "logs", "taps.log")
        verdict = re.findall(r"^TAPS (PASS|FAIL.*)$", open(log).read(), re.M) if os.path.exists(log) else []
        if not spread or not verdict:
            fail("gurk_tlb_taps.rst", "no spread or no verdict in logs/taps.log")
        else:
            notes.append(f"gurk_tlb_taps.rst: spread {spread.group(1)} ps at SS and {spread.group(2)} ps at FF, "
                         f"TAPS {verdict[-1]}")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        if os.path.lexists(manifest):
            os.remove(manifest)
        print(f"HANDOFF FAIL ({len(failures)} problems), no manifest written")
        return 1

    # The manifest
    commit = git("rev-parse", "--short", "HEAD") or "unknown"
    read = ["flow/settings.tcl", "flow/corners.tcl", "flow/cts_top.tcl", "scripts/top_taps.tcl", "scripts/handoff.mk"]
    read += [f"flow/sdc/{level}.sdc" for level in LEVELS]
    read += [f"scripts/handoff_{name}" for name in ("lef.tcl", "spef.tcl", "sdc.tcl", "gds.py", "manifest.py")]
    changed = [line.split(None, 1)[1] for line in git("status", "--porcelain", "--", *read).splitlines()]
    lines = [
        "Hand-off views",
        "==============",
        "",
        f"Generated by make handoff (scripts/handoff_manifest.py) on "
        f"{datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}, in the checkout at "
        f"commit {commit}{' with local changes in ' + ', '.join(changed) if changed else ''}. Every view is made "
        "from the final database of its level, listed below. The build stamps hold a checksum of each stage's "
        "inputs, not a commit, so the commit that built a database is not recorded. Its SHA-256 is given "
        "instead, with the sign-off run that read the same file.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Database",
        "     - Written",
        "     - SHA-256",
        "     - Sign-off",
    ]
    for level, (database, written, digest, recorded) in databases.items():
        lines += [f"   * - {level}", f"     - {database}", f"     - {written}", f"     - {digest}", f"     - {recorded}"]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Size (bytes)",
        "     - View",
        "     - Level",
        "     - Made from",
        "     - Corner",
        "     - Mode",
    ]
    for name, what, level, source, corner, mode, path in rows:
        lines += [f"   * - {name}", f"     - {os.path.getsize(path)}", f"     - {what}", f"     - {level}",
                  f"     - {source}", f"     - {corner}".rstrip(), f"     - {mode}".rstrip()]
    lines += ["", "Checks of the views:", ""]
    lines += [re.sub(r"^(\S+):", r"- ``\1``:", note) for note in notes]
    lines += [
        "",
        "The partitions' budgets are their own constraints, which each partition was closed against:",
        "tlb_bank_func.sdc and tlb_xbar_func.sdc, and tlb_bank_shift.sdc and tlb_xbar_shift.sdc for scan shift.",
        "They are derived in the document Partition port budgets. The sessions' logs are in logs/.",
    ]
    with open(manifest + ".part", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(manifest + ".part", manifest)
    for note in notes:
        print(note)
    print(f"HANDOFF PASS: {len(rows)} views, manifest in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
