#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("tlb_bank", "tlb_xbar")
VT_GROUPS = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
             "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
             "SEQ_{vt}_SS_nldm_220123.lib")
SRAMS = ("fakeram_256x128", "fakeram7_128x64")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SNAPSHOTS = 32
MARGIN = 96


class CheckError(Exception):
    pass


def figure(name, value):
    print(f"FIGURE {name} {value}")


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        errors = [line for line in lines if "rror" in line] or lines[-1:]
        raise CheckError(f"{command[0]} failed with {result.returncode} ({errors[0].strip() if errors else 'no output'}), "
                         f"see {log}")


def newest_database(build, level):
    """The database of the level's latest stage; by stage, since a stage rerun on unchanged inputs writes a newer file."""
    saved = [build / level / f"{stage}.odb" for stage in ("place", "scan", "cts", "route", "final")]
    saved = [path for path in saved if path.exists()]
    return saved[-1] if saved else None


def level_netlist(build, views, level):
    """Sign-off's netlist when it ran on the final database, else the one written from the latest database."""
    database = newest_database(build, level)
    signoff = build / "signoff" / level / "layout" / "final.v"
    if database and database.name == "final.odb" and signoff.exists() \
            and signoff.stat().st_mtime >= database.stat().st_mtime:
        return signoff, "sign-off's final netlist"
    if database is None:
        raise CheckError(f"{level}: no database (final, route, cts, scan or place) under {build / level}")
    netlist = views / f"{level}.v"
    source = views / f"{level}.source"
    if not netlist.exists() or not source.exists():
        raise CheckError(f"{level}: {netlist} is missing; write it with scripts/level_views.tcl")
    origin = dict(line.split(None, 1) for line in source.read_text().splitlines() if " " in line)
    if (ROOT / origin.get("database", "")).resolve() != database.resolve() or netlist.stat().st_mtime < database.stat().st_mtime:
        raise CheckError(f"{level}: {netlist} was written from {origin.get('database')}, not the latest {database}")
    return netlist, f"{database.name}"


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    """The flow's chain list: one flop a line, 'chain position instance clock stored', and # for comments.
    The chain number is the index of its scan_in and scan_out ports, position 0 is next to scan_in, and
    stored tells whether the flop holds the bit as it was shifted in (true) or inverted."""
    if not path.exists():
        raise CheckError(f"{path} is missing")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if len(words) != 5 or not words[0].isdigit() or not words[1].isdigit() or words[4] not in ("true", "inverted"):
            raise CheckError(f"{path}:{number}: unread line '{text}'")
        index, position, instance, clock, stored = int(words[0]), int(words[1]), plain(words[2]), words[3], words[4]
        chain = chains.setdefault(index, {"name": str(index), "scan_in": f"scan_in[{index}]",
                                          "scan_out": f"scan_out[{index}]", "clock": clock, "flops": [],
                                          "stored": []})
        if position != len(chain["flops"]):
            raise CheckError(f"{path}:{number}: chain {index} jumps to position {position}")
        if clock != chain["clock"]:
            raise CheckError(f"{path}:{number}: chain {index} changes clock from {chain['clock']} to {clock}")
        chain["flops"].append(instance)
        chain["stored"].append(stored == "true")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    return [chains[index] for index in sorted(chains)]


MODULE = re.compile(r"^module\s+([\w$]+)\s*\(", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?([A-Za-z_][\w$]*)\s*;", re.M)


def read_netlist(path):
    """Modules of a netlist: their ports and their instances (cell, name)."""
    text = path.read_text()
    modules = {}
    for match in MODULE.finditer(text):
        start, name = match.start(), match.group(1)
        end = text.find("endmodule", start)
        body = text[start:end]
        ports = [(kind, plain(port), int(msb) if msb else None, int(lsb) if lsb else None)
                 for kind, msb, lsb, port in DECLARATION.findall(body)]
        instances = [(cell, plain(inst)) for cell, inst in INSTANCE.findall(body)
                     if cell not in ("module", "input", "output", "wire", "assign")]
        nets = set(WIRE.findall(body)) | {port for _, port, _, _ in ports}
        clashes = sorted({inst for _, inst in instances} & nets)
        modules[name] = {"ports": ports, "instances": instances, "clashes": clashes}
    return modules


def simulation_copy(path, modules, copy):
    """Verilog gives instances and nets one name space. The simulation renames an instance that shares its
    name with a net; the netlist itself still fails for it."""
    clashes = {name for module in modules.values() for name in module["clashes"]}
    if not clashes:
        return path
    text = path.read_text()
    for name in clashes:
        text = re.sub(rf"(^\s*[A-Za-z_][\w$]*\s+){re.escape(name)}(\s*\()", rf"\g<1>{name}_instance\g<2>", text,
                      flags=re.M)
    copy.write_text(text)
    return copy


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", file.read(), re.M)


def cell_models(platform, work):
    """Kit cells from their Liberty functions, the clock gates by hand, the SRAMs as empty shells."""
    models = work / "cells.v"
    if models.exists():
        return models
    libraries = [platform / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}"
                 for vt in ("LVT", "RVT", "SLVT") for group in VT_GROUPS]
    shells = [platform / "lib" / "NLDM" / f"{sram}.lib" for sram in SRAMS]
    for library in libraries + shells:
        if not library.exists():
            raise CheckError(f"{library} is missing")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    script += "".join(f"read_liberty -lib {shell}; " for shell in shells)
    script += f"write_verilog -noattr {work / 'liberty_cells.v'}; "
    script += f"write_verilog -noattr -blackboxes {work / 'sram_shells.v'}"
    run(["yosys", "-q", "-p", script], work / "yosys.log", 600)

    # read_liberty leaves out integrated clock gates. The model latches the
    # enable while the clock is low.
    gates = sorted({cell for library in libraries for cell in liberty_cells(library) if cell.startswith("ICG")})
    if not gates:
        raise CheckError("no clock-gate cell found in the kit's Liberty files")
    with open(work / "clock_gates.v", "w") as file:
        for gate in gates:
            file.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                       "  reg enable;\n"
                       "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                       "  assign GCLK = CLK & enable;\n"
                       "endmodule\n")
    text = (work / "liberty_cells.v").read_text() + (work / "sram_shells.v").read_text()
    text = "".join(re.findall(r"^module .*?^endmodule\n", text, re.M | re.S))
    models.write_text(text + (work / "clock_gates.v").read_text())
    return models


def escaped(name):
    return "\\" + name + " "


def expected_chains(level, build, pkg):
    """Every chain that the level's scan ports reach: its own, and at the top each partition's through the top's ports."""
    chains = []
    for chain in read_chains(build / level / "scan_chains.txt"):
        chains.append(dict(chain, owner=level, path=""))
    if level == "gurk_tlb":
        offsets = {f"u_bank{bank}": ("tlb_bank", bank * pkg["BANK_CHAINS"]) for bank in range(pkg["NUM_BANKS"])}
        offsets["u_xbar"] = ("tlb_xbar", pkg["NUM_BANKS"] * pkg["BANK_CHAINS"])
        for instance, (partition, offset) in offsets.items():
            for chain in read_chains(build / partition / "scan_chains.txt"):
                ports = {}
                for key in ("scan_in", "scan_out"):
                    match = re.fullmatch(r"(scan_in|scan_out)\[(\d+)\]", chain[key])
                    if not match:
                        raise CheckError(f"{partition}: chain {chain['name']} has the port {chain[key]}, not {key}[N]")
                    ports[key] = f"{match.group(1)}[{offset + int(match.group(2))}]"
                chains.append(dict(chain, **ports, owner=partition, path=instance,
                                   name=f"{instance}.{chain['name']}"))
    return chains


def package_figures():
    text = (ROOT / "rtl" / "tlb_pkg.sv").read_text()
    figures = {}
    for name in ("NUM_BANKS", "BANK_CHAINS", "XBAR_CHAINS", "TOP_CHAINS"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise CheckError(f"rtl/tlb_pkg.sv: {name} not found")
        figures[name] = int(match.group(1))
    return figures


def coverage(level, modules, chains, failures):
    """Every scan flop of the level on exactly one chain, and no other flop but a synchronizer's."""
    instances = modules[level]["instances"]
    scan_flops = {name for cell, name in instances if cell.startswith("SDF")}
    others = sorted(name for cell, name in instances if cell.startswith("DFF") and not cell.startswith("DFFASRHQN"))
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            listed[flop] = listed.get(flop, 0) + 1
    twice = sorted(name for name, count in listed.items() if count > 1)
    missing = sorted(set(listed) - scan_flops)
    unchained = sorted(scan_flops - set(listed))
    figure(f"{level}_scan_flops", len(scan_flops))
    figure(f"{level}_scan_flops_unchained", len(unchained))
    if twice:
        failures.append(f"{level}: {len(twice)} flops stand on more than one chain, first {twice[0]}")
    if missing:
        failures.append(f"{level}: {len(missing)} chained names are no scan flop of the netlist, first {missing[0]}")
    if unchained:
        failures.append(f"{level}: {len(unchained)} scan flops are on no chain, first {unchained[0]}")
    if others:
        failures.append(f"{level}: {len(others)} flops have no scan twin, first {others[0]}")


def port_reference(port, ports):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", port)
    if not match or match.group(1) not in ports:
        raise CheckError(f"the netlist has no port {port}")
    return port


def testbench(level, modules, chains, clocks, stimulus, output, cycles_by_phase):
    ports = modules[level]["ports"]
    names = {name for _, name, _, _ in ports}
    lines = ["module scan_shift_tb;"]
    for kind, name, msb, lsb in ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'reg' if kind == 'input' else 'wire'} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _, _ in ports)
    lines.append(f"  {level} dut (\n{connections}\n  );")

    inputs = [name for kind, name, _, _ in ports if kind == "input"]
    for name in ("scan_en",) + (("test_mode",) if level == "gurk_tlb" else ()):
        if name not in inputs:
            raise CheckError(f"{level}: no input {name}")
    for clock in clocks:
        if clock not in inputs:
            raise CheckError(f"{level}: no clock input {clock}")
    scan_ins = [port_reference(chain["scan_in"], names) for chain in chains]
    scan_outs = [port_reference(chain["scan_out"], names) for chain in chains]

    width = len(chains)
    total = sum(cycles_by_phase)
    lines += [
        f"  reg [{width}:0] pattern [0:{total - 1}];",
        "  integer file, cycle;",
        "  initial begin",
        f'    $readmemb("{stimulus}", pattern);',
        f'    file = $fopen("{output}", "w");',
    ]
    for kind, name, msb, lsb in ports:
        if kind == "input":
            lines.append(f"    {name} = 0;")
    lines.append("    scan_en = 1;")
    if level == "gurk_tlb":
        lines.append("    test_mode = 1;")
    for name in ("rst_n", "rst_reg_n"):
        if name in inputs:
            lines.append(f"    {name} = 1;")
    lines.append("    #5;")
    start = 0
    for phase, clock in enumerate(clocks):
        count = cycles_by_phase[phase]
        lines.append(f"    for (cycle = {start}; cycle < {start + count}; cycle = cycle + 1) begin")
        for index, port in enumerate(scan_ins):
            lines.append(f"      {port} = pattern[cycle][{index}];")
        lines += [f"      #5 {clock} = 1;", "      #1;"]
        outs = ", ".join(scan_outs[::-1])
        lines.append(f'      $fwrite(file, "O %0d %b\\n", cycle, {{{outs}}});')
        lines.append(f"      if (cycle >= {start + count - SNAPSHOTS}) begin")
        for index, chain in enumerate(chains):
            if chain["clock"] != clock:
                continue
            prefix = "dut." + (chain["path"] + "." if chain["path"] else "")
            bits = ", ".join(f"{prefix}{escaped(flop)}.QN" for flop in chain["flops"])
            lines.append(f'        $fwrite(file, "F %0d {index} %b\\n", cycle, {{{bits}}});')
        lines += ["      end", f"      #4 {clock} = 0;", "    end"]
        start += count
    lines += ["    $fclose(file);", '    $display("SCAN SHIFT DONE");', "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
    parser.add_argument("level", choices=("tlb_bank", "tlb_xbar", "gurk_tlb"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    level = arguments.level

    build = ROOT / os.environ.get("BUILD_ROOT", "build")
    views = Path(os.environ.get("VIEWS_DIR", build / "checks" / "views"))
    if not views.is_absolute():
        views = ROOT / views
    if not build.is_absolute():
        build = ROOT / build
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    scan_root = Path(os.environ.get("SCAN_WORK", build / "checks" / "scan"))
    if not scan_root.is_absolute():
        scan_root = ROOT / scan_root
    work = scan_root / level
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    begin = time.time()

    # Netlists, chains and coverage
    levels = [level] if level != "gurk_tlb" else list(PARTITIONS) + [level]
    netlists = {}
    modules = {}
    for name in levels:
        netlists[name], origin = level_netlist(build, views, name)
        print(f"read {name}: {netlists[name]} ({origin})")
        if origin == "place.odb":
            failures.append(f"{name}: the latest database is from place, before the chains are stitched")
        found = read_netlist(netlists[name])
        if name not in found:
            raise CheckError(f"{netlists[name]} defines no module {name}")
        clashes = [clash for module in found.values() for clash in module["clashes"]]
        if clashes:
            failures.append(f"{name}: {len(clashes)} instances share their name with a net, which Verilog forbids, "
                            f"first {clashes[0]}")
        netlists[name] = simulation_copy(netlists[name], found, work / f"{name}_renamed.v")
        modules.update(found)
    pkg = package_figures()
    chains = expected_chains(level, build, pkg)
    for name in levels:
        coverage(name, modules, [chain for chain in chains if chain["owner"] == name and
                                 chain["path"] in ("", "u_bank0", "u_xbar")], failures)
    clocks = sorted({chain["clock"] for chain in chains}, key=lambda clock: clock != "clk")
    lengths = [len(chain["flops"]) for chain in chains]
    figure(f"{level}_scan_chains", len(chains))
    figure(f"{level}_scan_chain_max_length", max(lengths))
    ports = {chain["scan_in"] for chain in chains}
    if len(ports) != len(chains):
        failures.append(f"{level}: two chains share a scan_in port")
    scan_in_bits = sum(abs(msb - lsb) + 1 if msb is not None else 1
                       for kind, name, msb, lsb in modules[level]["ports"] if name == "scan_in")
    if scan_in_bits != len(chains):
        failures.append(f"{level}: {scan_in_bits} scan_in ports, but {len(chains)} chains")

    # Models: every instantiated cell must have one
    models = cell_models(platform, scan_root)
    known = set(re.findall(r"^module\s+([\w$]+)", models.read_text(), re.M)) | set(modules)
    shells = []
    for module in modules.values():
        for cell, _ in module["instances"]:
            if cell in known:
                continue
            if not PHYSICAL.match(cell):
                raise CheckError(f"no simulation model for {cell}")
            shells.append(f"module {cell}; endmodule\n")
            known.add(cell)
    (work / "physical.v").write_text("".join(shells))

    # Stimulus: random bits on every scan input, each clock in its own phase,
    # long enough to flush the longest chain of that clock and watch the pattern come out
    randomizer = random.Random(20260)
    cycles_by_phase = []
    stimulus_rows = []
    for clock in clocks:
        longest = max(len(chain["flops"]) for chain in chains if chain["clock"] == clock)
        count = longest + MARGIN + SNAPSHOTS
        cycles_by_phase.append(count)
        for _ in range(count):
            stimulus_rows.append([randomizer.randint(0, 1) for _ in chains])
    stimulus = work / "stimulus.mem"
    stimulus.write_text("".join("0" + "".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus_rows))
    output = work / "shift.txt"
    (work / "scan_shift_tb.sv").write_text(
        testbench(level, modules, chains, clocks, stimulus, output, cycles_by_phase))

    # Verilator. The run is short, so the C++ is compiled without optimization.
    binary = work / "obj" / "Vscan_shift_tb"
    sources = [str(models), str(work / "physical.v")] + [str(netlists[name]) for name in levels] + \
        [str(work / "scan_shift_tb.sv")]
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-O1",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj")] + sources,
        work / "verilator.log", arguments.timeout)
    if output.exists():
        output.unlink()
    run([str(binary)], work / "simulation.log", arguments.timeout)
    if "SCAN SHIFT DONE" not in (work / "simulation.log").read_text() or not output.exists():
        raise CheckError(f"the simulation did not finish, see {work / 'simulation.log'}")

    # Results
    outs = {}
    snapshots = {}
    for line in output.read_text().splitlines():
        words = line.split()
        if words[0] == "O" and len(words) == 3 and len(words[2]) == len(chains):
            outs[int(words[1])] = [int(bit) for bit in reversed(words[2])]
        elif words[0] == "F" and len(words) == 4:
            snapshots[(int(words[1]), int(words[2]))] = [int(bit) for bit in words[3]]
        else:
            raise CheckError(f"{output}: unread line '{line[:80]}'")
    if len(outs) != len(stimulus_rows):
        raise CheckError(f"{output}: {len(outs)} cycles written, {len(stimulus_rows)} expected")

    passing = 0
    start = 0
    for phase, clock in enumerate(clocks):
        count = cycles_by_phase[phase]
        cycles = range(start, start + count)
        for index, chain in enumerate(chains):
            if chain["clock"] != clock:
                continue
            length = len(chain["flops"])
            polarity = 0
            sent = [stimulus_rows[cycle][index] for cycle in cycles]
            seen = [outs[cycle][index] for cycle in cycles]

            # After the Nth edge the last flop holds the bit sent before edge N - length + 1
            measured = None
            for delay in range(0, count - 64):
                for flip in (0, 1):
                    if all(seen[t] == sent[t - delay] ^ flip for t in range(delay, count)):
                        measured = (delay + 1, flip)
                        break
                if measured:
                    break

            # Flop k holds the bit that entered k - 1 edges before, as the list says; QN shows it inverted
            wrong = []
            for cycle in range(start + count - SNAPSHOTS, start + count):
                bits = snapshots.get((cycle, index))
                if bits is None or len(bits) != length:
                    raise CheckError(f"{output}: no flop values of chain {chain['name']} after cycle {cycle}")
                for position, bit in enumerate(bits, 1):
                    if bit != sent[cycle - start - position + 1] ^ chain["stored"][position - 1]:
                        wrong.append(position)
            first_wrong = min(wrong) if wrong else None

            if measured == (length, polarity) and first_wrong is None:
                passing += 1
                continue
            if measured is None:
                result = "the pattern does not come out"
            elif measured != (length, polarity):
                result = f"the pattern comes out after {measured[0]} flops{', inverted' if measured[1] else ''}"
            else:
                result = "the pattern comes out as expected"
            if first_wrong is not None:
                result += f"; the flop at position {first_wrong - 1} ({chain['flops'][first_wrong - 1]}) does not hold its bit"
            failures.append(f"chain {chain['name']} ({chain['scan_in']} to {chain['scan_out']}, {clock}, "
                            f"{length} flops): {result}")
        start += count

    figure(f"{level}_scan_chains_passing", passing)
    figure(f"{level}_scan_seconds", round(time.time() - begin))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL ({len(failures)})")
        return 1
    print(f"SCAN SHIFT PASS: {passing} chains, {sum(lengths)} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
