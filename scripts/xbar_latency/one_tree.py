#!/usr/bin/env python3
"""Clock latency of the crossbar partition's one-tree layout by level and by register class.

Reads the dumps that clock_walk.tcl writes into OUT_DIR (one openroad session per corner, SS and
FF) and prints reStructuredText tables: registers by class, the mean arrival after each level of
the tree, the port registers against their own mean, and the latest register's clock path. Every
register must reach the clock port through cells of a known level; anything else stops the script
with an error, as does a missing or empty dump.
"""
import collections
import csv
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from classes import reg_class, CLASS_ORDER  # noqa: E402

HERE = os.environ.get('OUT_DIR', 'build/checks/xbar_latency')
CORNERS = ['SS', 'FF']
LEVELS = [('clkbuf_0_', 'tree root'), ('clkbuf_2_', 'tree L2'), ('clkbuf_3_', 'tree L3'),
          ('clkbuf_leaf', 'leaf cluster'), ('clock_balance', 'balance'), ('clock_eco_delay', 'balance'),
          ('clock_gate_delay', 'gate delay'), ('clock_leaf_', 'leaf buffer'),
          ('sram_clock_root', 'SRAM root'), ('sram_clock_delay', 'SRAM delay'),
          ('sram_clock_spine', 'SRAM spine'), ('sram_clock_tap', 'SRAM tap')]
ORDER = ['tree root', 'tree L2', 'tree L3', 'leaf cluster', 'balance', 'gate delay', 'leaf buffer', 'gate']


def load(name):
    path = f'{HERE}/{name}'
    with open(path) as f:
        rows = list(csv.DictReader(f, delimiter='\t'))
    if not rows:
        sys.exit(f'FAIL {path} is empty')
    return rows


def level(inst, master):
    for prefix, name in LEVELS:
        if inst.startswith(prefix):
            return name
    if master.startswith('ICG'):
        return 'gate'
    sys.exit(f'FAIL clock cell {inst} ({master}) belongs to no known level')


cells = {c: {r['inst']: r for r in load(f'cells_{c.lower()}.tsv')} for c in CORNERS}
sinks = {c: {r['sink']: r for r in load(f'sinks_{c.lower()}.tsv')} for c in CORNERS}
ports = set()
for r in load('port_registers_ss.tsv'):
    ports.add(r['register'].replace('\\', ''))


def chain(sink, corner):
    path = []
    driver = sinks[corner][sink]['driver']
    while driver != 'PORT':
        if driver not in cells[corner]:
            sys.exit(f'FAIL {sink}: its clock driver {driver} is not in the cell dump')
        path.append(driver)
        driver = cells[corner][driver]['driver']
    return path[::-1]


def pin_step(corner):
    steps = [float(r['in_max']) for r in cells[corner].values() if r['driver'] == 'PORT']
    return min(steps)


registers = [s for s in sinks['SS'] if not sinks['SS'][s]['master'].startswith('fakeram')]
arrival = {c: {s: float(sinks[c][s]['arr_max']) for s in registers} for c in CORNERS}
klass = {s: reg_class(s) for s in registers}


def table(title, header, rows):
    print(f'.. list-table:: {title}')
    print('   :header-rows: 1')
    print()
    for row in [header] + rows:
        print('   * - ' + str(row[0]))
        for value in row[1:]:
            print('     - ' + str(value))
    print()


def f1(value):
    return f'{value:.1f}'


for corner in CORNERS:
    step = pin_step(corner)
    rows = []
    for name in CLASS_ORDER + ['all registers']:
        members = [s for s in registers if name == 'all registers' or klass[s] == name]
        if not members:
            continue
        values = [arrival[corner][s] for s in members]
        rows.append([name, len(members), f1(min(values)), f1(statistics.mean(values)), f1(max(values)),
                     f1(statistics.mean(values) - step), f1(max(values) - step)])
    table(f'Register clock arrival at {corner} (ps from the clock source; the pin step is {step:.1f} ps)',
          ['Registers', 'Count', 'Earliest', 'Mean', 'Latest', 'Mean from the pin', 'Latest from the pin'], rows)

for corner in CORNERS:
    after = collections.defaultdict(lambda: collections.defaultdict(list))
    for s in registers:
        path = chain(s, corner)
        kinds = [level(i, cells[corner][i]['master']) for i in path]
        side = 'gated' if 'gate' in kinds else 'free-running'
        current = float(cells[corner][path[0]]['in_max'])
        after[side]['clock pin'].append(current)
        for name in ORDER:
            hits = [i for i, k in zip(path, kinds) if k == name]
            if hits:
                current = float(cells[corner][hits[-1]]['out_max'])
            after[side][name].append(current)
        after[side]['register'].append(arrival[corner][s])
    header = ['Registers', 'Count', 'Clock pin'] + ORDER + ['Register']
    rows = []
    for side in ['free-running', 'gated']:
        if after[side]:
            rows.append([side, len(after[side]['register'])] +
                        [f1(statistics.mean(after[side][k])) for k in ['clock pin'] + ORDER + ['register']])
    table(f'Mean arrival after each level at {corner} (ps from the source; a level that a register '
          'does not pass through keeps the level before)', header, rows)

for corner in CORNERS:
    members = [s for s in registers if s.rsplit('/', 1)[0].replace('\\', '') in ports]
    if not members:
        sys.exit('FAIL no port register found in port_registers_ss.tsv among the sinks')
    mean = statistics.mean(arrival[corner][s] for s in members)
    rows = []
    for name in CLASS_ORDER + ['all port registers']:
        group = [s for s in members if name == 'all port registers' or klass[s] == name]
        if not group:
            continue
        values = [arrival[corner][s] - mean for s in group]
        rows.append([name, len(group), f1(statistics.mean(arrival[corner][s] for s in group)), f1(min(values)),
                     f1(max(values)), sum(1 for v in values if abs(v) > 15.0)])
    table(f'Port registers at {corner}: late arrival against the mean of all port registers ({mean:.1f} ps)',
          ['Registers', 'Count', 'Mean', 'Earliest against all', 'Latest against all', 'Over 15 ps off'], rows)

latest = max(registers, key=lambda s: arrival['SS'][s])
rows = []
for inst in chain(latest, 'SS'):
    r = cells['SS'][inst]
    rows.append([f'``{inst}``', r['master'], level(inst, r['master']), f1(float(r['out_max'])),
                 f1(float(cells['FF'][inst]['out_max']))])
rows.append([f'``{latest}``', sinks['SS'][latest]['master'], 'register', f1(arrival['SS'][latest]),
             f1(arrival['FF'][latest])])
table('The latest register at SS and its clock path (arrival after each cell, ps from the source)',
      ['Cell', 'Master', 'Level', 'SS', 'FF'], rows)
