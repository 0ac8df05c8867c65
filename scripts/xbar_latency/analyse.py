#!/usr/bin/env python3
"""Clock latency of the crossbar partition by level, from clock_walk.tcl's dumps."""
import csv
import os
import collections
import re
import statistics
import sys

from classes import reg_class, CLASS_ORDER

HERE = os.environ.get('OUT_DIR', 'build/checks/xbar_latency')
CORNERS = ['SS', 'FF']


def load(name):
    with open(f'{HERE}/{name}') as f:
        return list(csv.DictReader(f, delimiter='\t'))


def num(value):
    return float(value) if value not in ('NA', '') else None


cells = {}
sinks = {}
for corner in CORNERS:
    tag = corner.lower()
    cells[corner] = {r['inst']: r for r in load(f'cells_{tag}.tsv')}
    sinks[corner] = {r['sink']: r for r in load(f'sinks_{tag}.tsv')}
    for r in cells[corner].values():
        if r['driver'] == 'PORT':
            r['driver_out_max'] = '0.0'
            r['driver_out_min'] = '0.0'

port_side = collections.defaultdict(set)
for r in load('port_registers_ss.tsv'):
    port_side[r['register'].replace('\\', '')].add(r['side'])
port_side_ff = collections.defaultdict(set)
for r in load('port_registers_ff.tsv'):
    port_side_ff[r['register'].replace('\\', '')].add(r['side'])
assert port_side == port_side_ff


def kind(inst, corner='SS'):
    for prefix, k in [('clock_root_buffer', 'root'), ('clock_gate_feed_buffer', 'feed'),
                      ('sram_clock_root_buffer', 'sram root'), ('clock_root_delay', 'hold-back'),
                      ('clkbuf_leaf', 'tree L4 (leaf)'), ('clkbuf_0_', 'tree L1'), ('clkbuf_2_', 'tree L2'),
                      ('clkbuf_3_', 'tree L3'), ('clock_gate_group_1', 'group 1'),
                      ('clock_gate_group_0', 'group 0'), ('clock_gate_delay', 'gate delay'),
                      ('clock_balance', 'balance'), ('clock_eco_delay', 'balance'),
                      ('sram_clock_delay', 'SRAM delay'), ('sram_clock_spine', 'SRAM spine'),
                      ('sram_clock_tap', 'SRAM tap')]:
        if inst.startswith(prefix):
            return k
    if cells[corner][inst]['master'].startswith('ICG'):
        return 'gate'
    raise ValueError(inst)


def chain(sink, corner):
    path = []
    driver = sinks[corner][sink]['driver']
    while driver != 'PORT':
        path.append(driver)
        driver = cells[corner][driver]['driver']
    return path[::-1]


FREE_STAGES = ['root', 'hold-back', 'tree L1', 'tree L2', 'tree L3', 'balance', 'tree L4 (leaf)']
GATED_STAGES = ['feed', 'group 1', 'group 0', 'gate delay', 'balance', 'gate']
SRAM_STAGES = ['sram root', 'SRAM delay', 'SRAM spine', 'SRAM tap']


def profile(sink, corner):
    """Per sink: structure, checkpoint arrival after each stage, cell and wire sums."""
    path = chain(sink, corner)
    c = cells[corner]
    s = sinks[corner][sink]
    kinds = [kind(i) for i in path]
    structure = 'free' if kinds[0] == 'root' else 'gated' if kinds[0] == 'feed' else 'sram'
    stages = {'free': FREE_STAGES, 'gated': GATED_STAGES, 'sram': SRAM_STAGES}[structure]
    # Port segment: the SDC's driving cell into the root buffers' inputs
    first = c[path[0]]
    port_segment = float(first['in_max'])
    after = {'pin': port_segment}
    stage_cell = collections.defaultdict(float)
    stage_wire = collections.defaultdict(float)
    stage_count = collections.Counter()
    cell_sum = 0.0
    wire_sum = 0.0
    for inst, k in zip(path, kinds):
        r = c[inst]
        cell = float(r['out_max']) - float(r['in_max'])
        wire = float(r['in_max']) - float(r['driver_out_max'])
        if inst == path[0]:
            wire = 0.0
        assert k in stages, (sink, inst, k)
        stage_cell[k] += cell
        stage_wire[k] += wire
        stage_count[k] += 1
        cell_sum += cell
        wire_sum += wire
        after[k] = float(r['out_max'])
    last_wire = float(s['arr_max']) - float(s['driver_out_max'])
    wire_sum += last_wire
    # Stages absent on this path keep the arrival of the stage before
    previous = port_segment
    for k in stages:
        if k not in after:
            after[k] = previous
        previous = after[k]
    after['register'] = float(s['arr_max'])
    # Balance segment: from the first balance buffer's input to the group driver's input
    balance_cells = [i for i, k in zip(path, kinds) if k == 'balance']
    balance_added = 0.0
    if balance_cells:
        driver = path[[j for j, k in enumerate(kinds) if k == 'balance'][-1] + 1]
        balance_added = float(c[driver]['in_max']) - float(c[balance_cells[0]]['in_max'])
    gate_delay_cells = [i for i, k in zip(path, kinds) if k == 'gate delay']
    gate_delay_added = 0.0
    if gate_delay_cells:
        nxt = path[[j for j, k in enumerate(kinds) if k == 'gate delay'][-1] + 1]
        gate_delay_added = float(c[nxt]['in_max']) - float(c[gate_delay_cells[0]]['in_max'])
    return dict(structure=structure, path=path, kinds=kinds, after=after, port=port_segment, cell=cell_sum,
                wire=wire_sum, last_wire=last_wire, stage_cell=stage_cell, stage_wire=stage_wire,
                stage_count=stage_count, arrival=float(s['arr_max']), early=float(s['arr_min']),
                balance_n=len(balance_cells), balance_added=balance_added,
                gate_delay_n=len(gate_delay_cells), gate_delay_added=gate_delay_added)


profiles = {corner: {name: profile(name, corner) for name in sinks[corner]} for corner in CORNERS}
classes = {name: reg_class(name) for name in sinks['SS']}
by_class = collections.defaultdict(list)
for name, label in classes.items():
    by_class[label].append(name)
for label in by_class:
    assert label in CLASS_ORDER, label


def mean(values):
    return sum(values) / len(values) if values else float('nan')


def f1(value):
    return f'{value:.1f}'


def table(header, rows, title=None):
    out = []
    if title:
        out.append(f'.. list-table:: {title}')
    else:
        out.append('.. list-table::')
    out.append('   :header-rows: 1')
    out.append('')
    for row in [header] + rows:
        first = True
        for cell in row:
            out.append(('   * - ' if first else '     - ') + str(cell))
            first = False
    out.append('')
    return '\n'.join(out)


def structure_of(names):
    structures = collections.Counter(profiles['SS'][n]['structure'] for n in names)
    return structures


lines = []
W = lines.append
facts = {}

# Stage tables by structure, SS and FF
stage_tables = {}
for corner in CORNERS:
    for structure, stages in [('free', FREE_STAGES), ('gated', GATED_STAGES), ('sram', SRAM_STAGES)]:
        rows = []
        for label in CLASS_ORDER:
            names = [n for n in by_class[label] if profiles[corner][n]['structure'] == structure]
            if not names:
                continue
            ps = [profiles[corner][n] for n in names]
            row = [label, len(names), f1(mean([p['after']['pin'] for p in ps]))]
            for k in stages:
                row.append(f1(mean([p['after'][k] for p in ps])))
            row.append(f1(mean([p['after']['register'] for p in ps])))
            rows.append(row)
        stage_tables[(corner, structure)] = rows

# Summary by class
summary = {}
for corner in CORNERS:
    rows = []
    for label in CLASS_ORDER:
        names = by_class[label]
        ps = [profiles[corner][n] for n in names]
        arrivals = [p['arrival'] for p in ps]
        total = sum(arrivals)
        port = sum(p['port'] for p in ps)
        wire = sum(p['wire'] for p in ps)
        cell = sum(p['cell'] for p in ps)
        inside = wire + cell
        rows.append([label, len(names), f1(min(arrivals)), f1(mean(arrivals)), f1(max(arrivals)),
                     f1(mean(arrivals) - mean([p['port'] for p in ps])),
                     f'{100 * port / total:.1f}', f'{100 * wire / total:.1f}', f'{100 * cell / total:.1f}',
                     f'{100 * wire / inside:.1f}'])
        summary[(corner, label)] = (min(arrivals), mean(arrivals), max(arrivals))
    regs = [n for n in sinks[corner] if classes[n] != 'parking SRAM']
    ps = [profiles[corner][n] for n in regs]
    arrivals = [p['arrival'] for p in ps]
    total = sum(arrivals)
    port = sum(p['port'] for p in ps)
    wire = sum(p['wire'] for p in ps)
    cell = sum(p['cell'] for p in ps)
    rows.append(['all registers', len(regs), f1(min(arrivals)), f1(mean(arrivals)), f1(max(arrivals)),
                 f1(mean(arrivals) - mean([p['port'] for p in ps])),
                 f'{100 * port / total:.1f}', f'{100 * wire / total:.1f}', f'{100 * cell / total:.1f}',
                 f'{100 * wire / (wire + cell):.1f}'])
    summary[(corner, 'rows')] = rows
    facts[corner] = dict(mean=mean(arrivals), min=min(arrivals), max=max(arrivals),
                         latest=max(regs, key=lambda n: profiles[corner][n]['arrival']),
                         port=mean([p['port'] for p in ps]))

# Latest register and the one nearest the mean at SS
ss_mean = facts['SS']['mean']
regs = [n for n in sinks['SS'] if classes[n] != 'parking SRAM']
latest = facts['SS']['latest']
nearest = min(regs, key=lambda n: (abs(profiles['SS'][n]['arrival'] - ss_mean), n))
ff_latest = facts['FF']['latest']


def path_table(name, corner):
    p = profiles[corner][name]
    c = cells[corner]
    s = sinks[corner][name]
    rows = [['clock pin (SDC driving cell into the root)', '', '', '', f1(p['port']), '', f1(p['port'])]]
    level_index = collections.Counter()
    for inst, k in zip(p['path'], p['kinds']):
        r = c[inst]
        cell = float(r['out_max']) - float(r['in_max'])
        wire = 0.0 if inst == p['path'][0] else float(r['in_max']) - float(r['driver_out_max'])
        rows.append([f'``{inst}``', r['master'].replace('_ASAP7_75t_L', ''), k, f1(float(r['out_max'])),
                     f1(cell), f1(wire), f1(float(r['in_slew']))])
    rows.append([f'``{name}``', s['master'].replace('_ASAP7_75t_L', ''), 'register', f1(p['arrival']), '',
                 f1(p['last_wire']), f1(float(s['slew']))])
    return table(['Cell', 'Master', 'Level', 'Arrival (ps)', 'Cell delay (ps)', 'Wire into it (ps)',
                  'Input slew (ps)'], rows)


# Balance figures
balance = {}
for corner in CORNERS:
    for label in CLASS_ORDER + ['all registers']:
        names = regs if label == 'all registers' else [n for n in by_class[label]]
        ps = [profiles[corner][n] for n in names]
        balance[(corner, label)] = (
            mean([p['balance_n'] for p in ps]), max(p['balance_n'] for p in ps),
            mean([p['balance_added'] for p in ps]), max(p['balance_added'] for p in ps),
            sum(1 for p in ps if p['balance_n']) / len(ps),
            mean([p['balance_added'] for p in ps if p['balance_n']]) if any(p['balance_n'] for p in ps) else 0.0,
            mean([p['gate_delay_n'] for p in ps]), max(p['gate_delay_added'] for p in ps),
            mean([p['gate_delay_added'] for p in ps]))

# Port registers: capture from an input or launch into an output
port_regs = [n for n in regs if n.rsplit('/', 1)[0].replace('\\', '') in port_side]
port_stats = {}
for corner in CORNERS:
    for label in CLASS_ORDER + ['all port registers']:
        names = port_regs if label == 'all port registers' else [n for n in port_regs if classes[n] == label]
        if not names:
            continue
        late = [profiles[corner][n]['arrival'] for n in names]
        mid = [(profiles[corner][n]['arrival'] + profiles[corner][n]['early']) / 2 for n in names]
        port_stats[(corner, label)] = (len(names), min(late), mean(late), max(late), min(mid), mean(mid), max(mid))

# Stage delays by class, for the savings: mean cell and wire per stage
stage_delay = {}
for corner in CORNERS:
    for label in CLASS_ORDER:
        for structure in ('free', 'gated', 'sram'):
            names = [n for n in by_class[label] if profiles[corner][n]['structure'] == structure]
            if not names:
                continue
            stages = {'free': FREE_STAGES, 'gated': GATED_STAGES, 'sram': SRAM_STAGES}[structure]
            ps = [profiles[corner][n] for n in names]
            for k in stages:
                stage_delay[(corner, label, structure, k)] = (
                    mean([p['stage_cell'][k] for p in ps]), mean([p['stage_wire'][k] for p in ps]),
                    mean([p['stage_count'][k] for p in ps]))
            stage_delay[(corner, label, structure, 'register wire')] = (0.0, mean([p['last_wire'] for p in ps]), 1)

import pickle
with open(f'{HERE}/analysis.pickle', 'wb') as f:
    pickle.dump(dict(stage_tables=stage_tables, summary=summary, facts=facts, latest=latest, nearest=nearest,
                     ff_latest=ff_latest, balance=balance, port_stats=port_stats, stage_delay=stage_delay,
                     class_counts={k: len(v) for k, v in by_class.items()}), f)

if __name__ == '__main__' and len(sys.argv) > 1 and sys.argv[1] == 'dump':
    for corner in CORNERS:
        print(corner, facts[corner])
        for row in summary[(corner, 'rows')]:
            print('  ', row)
        for key in [('free'), ('gated'), ('sram')]:
            for row in stage_tables[(corner, key)]:
                print('  ', key, row)
    print('latest', latest, 'nearest', nearest, 'ff latest', ff_latest)
    for k, v in balance.items():
        print('balance', k, [round(x, 2) for x in v])
    for k, v in port_stats.items():
        print('port', k, [round(x, 1) for x in v])
    for k, v in stage_delay.items():
        print('stage', k, [round(x, 1) for x in v])


# Scenario estimates, by subtraction on the measured arrivals
def holdback_of(p):
    return p['stage_cell']['hold-back'] + p['stage_wire']['hold-back'] if p['structure'] == 'free' else 0.0


def leaf_inputs(corner):
    """Input arrival of each leaf buffer with its balance buffers and the hold-back taken out."""
    result = []
    seen = set()
    for n in regs:
        p = profiles[corner][n]
        if p['structure'] != 'free':
            continue
        leaf = [i for i, k in zip(p['path'], p['kinds']) if k == 'tree L4 (leaf)'][0]
        if leaf in seen:
            continue
        seen.add(leaf)
        r = cells[corner][leaf]
        result.append((float(r['x_um']), float(r['y_um']),
                       float(r['in_max']) - p['balance_added'] - holdback_of(p), leaf))
    return result


def scenario(corner, name):
    """Register arrivals under a scenario: dict sink -> arrival (ps from the source)."""
    out = {}
    leaves = leaf_inputs(corner) if name == 'gates on the free tree' else None
    free_root = mean([profiles[corner][n]['stage_cell']['root'] for n in regs if profiles[corner][n]['structure'] == 'free'])
    for n in regs:
        p = profiles[corner][n]
        base = p['arrival'] - p['balance_added'] - p['gate_delay_added'] - holdback_of(p)
        if name == 'no balance, hold-back or gate delays':
            out[n] = base
        elif name == 'gates on the free tree':
            if p['structure'] == 'free':
                out[n] = base
                continue
            gate = [i for i, k in zip(p['path'], p['kinds']) if k == 'gate'][0]
            r = cells[corner][gate]
            x, y = float(r['x_um']), float(r['y_um'])
            nearest_leaf = min(leaves, key=lambda leaf: abs(leaf[0] - x) + abs(leaf[1] - y))
            out[n] = nearest_leaf[2] + (float(r['out_max']) - float(r['in_max'])) + p['last_wire']
        else:
            raise ValueError(name)
    return out


SCENARIOS = ['no balance, hold-back or gate delays', 'gates on the free tree']
scenario_stats = {}
for corner in CORNERS:
    pin = facts[corner]['port']
    for name in ['now'] + SCENARIOS:
        arr = {n: profiles[corner][n]['arrival'] for n in regs} if name == 'now' else scenario(corner, name)
        values = list(arr.values())
        latest_name = max(arr, key=arr.get)
        ports = [arr[n] for n in port_regs]
        port_mean = mean(ports)
        outside = sum(1 for v in ports if abs(v - port_mean) > 15.0)
        by = {}
        for label in CLASS_ORDER[:-1]:
            vs = [arr[n] for n in by_class[label]]
            by[label] = (mean(vs), max(vs))
        scenario_stats[(corner, name)] = dict(mean=mean(values), latest=max(values), latest_name=latest_name,
                                              latest_class=classes[latest_name], earliest=min(values),
                                              latest_from_pin=max(values) - pin, port_mean=port_mean,
                                              port_low=min(ports) - port_mean, port_high=max(ports) - port_mean,
                                              port_outside=outside, by=by)

if __name__ == '__main__' and len(sys.argv) > 1 and sys.argv[1] == 'scenarios':
    for k, v in scenario_stats.items():
        print(k, {a: (round(b, 1) if isinstance(b, float) else b) for a, b in v.items() if a != 'by'})
        for label, (m, mx) in v['by'].items():
            print('      ', label, round(m, 1), round(mx, 1))
