#!/usr/bin/env python3
"""Static IR drop report on signoff's ir/ solve: worst drop per rail, by region, at the SRAM supply pins and at clock cells."""
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import textwrap

RAILS = ('VDD', 'VSS')
SRAM_PINS = {'VDD': ('VDD!', 'VDDARRAY!'), 'VSS': ('VSS!',)}
REGIONS = ('inner corner', 'west arm, south end', 'west arm, north part', 'north arm', 'AFE supply pins', 'pad ring')


class InputError(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


# INPUTS
def read_points(path):
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    points = {'pad': [], 'feed': [], 'sram': {}, 'sram_pin': [], 'clock': {}, 'master': {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            kind = fields[0]
            try:
                if kind in ('die', 'core', 'keepout', 'afe', 'zone'):
                    points[kind] = tuple(float(value) for value in fields[1:5])
                elif kind == 'pad':
                    points['pad'].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
                elif kind == 'feed':
                    points['feed'].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
                elif kind == 'sram':
                    points['sram'][plain(fields[1])] = (fields[2], tuple(float(value) for value in fields[3:7]))
                elif kind == 'sram_pin':
                    points['sram_pin'].append((plain(fields[1]), fields[2], fields[3], tuple(float(value) for value in fields[4:8])))
                elif kind == 'clock':
                    points['clock'][plain(fields[1])] = fields[2]
                elif kind == 'master':
                    points['master'][fields[1]] = int(fields[2])
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise InputError(f'{path}:{number}: unparsed line')
    for kind in ('die', 'core', 'keepout', 'afe', 'zone'):
        if kind not in points:
            raise InputError(f'{path} has no {kind} line')
    for kind in ('pad', 'feed', 'sram', 'clock'):
        if not points[kind]:
            raise InputError(f'{path} has no {kind} lines')
    return points


def read_voltages(path):
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    rows = []
    with open(path, newline='') as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        wanted = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
        if header != wanted:
            raise InputError(f'{path}: header {header}, expected {wanted}')
        for number, fields in enumerate(reader, 2):
            try:
                instance, terminal, _, x, y, volts = fields
                row = (plain(instance), terminal, float(x), float(y), float(volts))
            except ValueError:
                raise InputError(f'{path}:{number}: unparsed line')
            if not all(math.isfinite(value) for value in row[2:]):
                raise InputError(f'{path}:{number}: unparsed line')
            rows.append(row)
    if not rows:
        raise InputError(f'{path} has no rows')
    return rows


def read_log(path):
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    text = open(path).read()
    if 'SCRIPT FINISHED' not in text:
        raise InputError(f'{path}: the solve did not finish')
    figures = {}
    for key, label in (('power_w', 'Total power'), ('supply_v', 'Supply voltage'), ('worst_v', 'Worstcase IR drop'),
                       ('corner', 'Corner')):
        found = re.search(rf'^{label}\s*:\s*(\S+)', text, re.M)
        if not found:
            raise InputError(f'{path} has no "{label}" line')
        figures[key] = found.group(1) if key == 'corner' else float(found.group(1).rstrip('VW'))
    return figures


def read_signoff(path, database):
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    report = json.load(open(path))
    try:
        figures = report['figures']
        power = {key: figures[key] for key in ('power_mw', 'pad_power_mw', 'leakage_power_mw')}
        total = next(item['text'] for item in report['checks']['power']['items'] if item['name'] == 'total')
        inputs = report['inputs']
    except (KeyError, StopIteration, TypeError):
        raise InputError(f'{path} has no power figures or inputs')
    found = re.search(r'on the run (\S+), mode (\S+), corner (\S+)', total)
    if not found:
        raise InputError(f'{path}: unparsed power item "{total}"')
    power['run'], power['mode'], power['corner'] = found.groups()
    if not os.path.exists(database):
        raise InputError(f'{database} is missing')
    digest = hashlib.sha256()
    with open(database, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    power['database_sha'] = digest.hexdigest()
    if power['database_sha'] not in inputs.values():
        raise InputError(f'{path} is a sign-off of another database than {database}')
    return power


def read_instances(path):
    """Each instance's cell and power from signoff's power/instances.tsv."""
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            raise InputError(f'{path}: header {header}')
        column = header.index('total_w')
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                instances[plain(fields[0])] = (fields[1], float(fields[column]))
            except (ValueError, IndexError):
                raise InputError(f'{path}:{number}: unparsed line')
    if not instances:
        raise InputError(f'{path} has no rows')
    return instances


def read_leakage(paths, masters):
    """Leakage in mW of the masters in use, from the given Liberty files, and the masters they lack."""
    leakage = {}
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f'{path} is missing')
        text = open(path).read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {'pW': 1e-9, 'nW': 1e-6, 'uW': 1e-3, 'mW': 1.0}.get(unit.group(1) if unit else '')
        if scale is None:
            raise InputError(f'{path}: unknown leakage_power_unit')
        for found in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)cell_leakage_power\s*:\s*([-\d.eE+]+)', text, re.S):
            if 'cell (' not in found.group(2) and 'cell(' not in found.group(2):
                leakage[found.group(1)] = float(found.group(3)) * scale
    total = sum(leakage[master] * count for master, count in masters.items() if master in leakage)
    return total, sorted(master for master in masters if master not in leakage)


# GEOMETRY
def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region(x, y, points, instance=''):
    core, keepout, zone = points['core'], points['keepout'], points['zone']
    if instance == 'u_afe':
        return 'AFE supply pins'
    if not inside(x, y, core):
        return 'pad ring'
    if inside(x, y, keepout):
        return 'AFE supply pins'
    if inside(x, y, zone):
        return 'inner corner'
    if x < keepout[0]:
        return 'west arm, south end' if y < zone[1] else 'west arm, north part'
    return 'north arm'


# RAILS
def analyse(rail, rows, points, instances, supply, scale):
    """Worst terminals of a rail. On equal drops, a cell that draws current is named before a filler."""
    nominal = supply if rail == 'VDD' else 0.0
    result = {'rows': len(rows), 'regions': {}, 'sram': {}, 'clock': None}
    worst = None

    def rank(entry):
        return (round(entry[0], 7), instances.get(entry[1], ('', 0.0))[1] > 0)

    for instance, terminal, x, y, volts in rows:
        drop = abs(volts - nominal)
        entry = (drop, instance, terminal, x, y)
        if worst is None or rank(entry) > rank(worst):
            worst = entry
        place = region(x, y, points, instance)
        if place not in result['regions'] or rank(entry) > rank(result['regions'][place]):
            result['regions'][place] = entry
        if instance in points['sram'] and terminal in SRAM_PINS[rail]:
            result['sram'][(instance, terminal)] = entry
        if instance in points['clock'] and (result['clock'] is None or rank(entry) > rank(result['clock'])):
            result['clock'] = entry
    result['worst'] = worst
    for instance in points['sram']:
        for terminal in SRAM_PINS[rail]:
            if (instance, terminal) not in result['sram']:
                raise InputError(f'{rail}: no voltage for {instance}/{terminal}')
    if result['clock'] is None:
        raise InputError(f'{rail}: no voltage for any clock cell')
    return result


def pct(drop, supply, factor=1.0):
    return 100.0 * factor * drop / supply


# DOCUMENT
def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}'.rstrip())
        lines.extend(f'     - {cell}'.rstrip() for cell in row[1:])
    return '\n'.join(lines) + '\n'


def where(entry, instances):
    drop, instance, terminal, x, y = entry
    cell = instances.get(instance, ('', 0.0))[0]
    return f'``{instance}``' + (f' ({cell})' if cell else '') + f' at ({x:,.0f}, {y:,.0f})'


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith('..') else relative


def paragraph(text):
    return textwrap.fill(text, 100, break_on_hyphens=False) + '\n'


def bullet(text):
    return textwrap.fill(text, 100, initial_indent='- ', subsequent_indent='  ', break_on_hyphens=False)


def write_document(path, args, points, instances, results, logs, power, leakage, failures):
    supply, scale = args.supply, args.scale
    results_vdd, results_vss = results['VDD'], results['VSS']
    solved_mw = 1e3 * logs['VDD']['power_w']

    # CORNER FACTORS
    # Metal resistance follows the kit's aluminium TC1 (nominal at 27 C), and switching
    # current follows the supply.
    tc1 = args.metal_tc1
    resistance = {corner: (1 + tc1 * (temperature - 27.0)) / (1 + tc1 * (25.0 - 27.0))
                  for corner, temperature in (('slow', 125.0), ('fast', -40.0))}
    switching_ma = (power['power_mw'] - power['pad_power_mw'] - power['leakage_power_mw']) / supply
    current = {
        'slow': (switching_ma * 1.08 / supply + leakage['slow_mw'] / 1.08) / (solved_mw / supply),
        'fast': switching_ma * 1.32 / supply / (solved_mw / supply),
    }
    factor = {corner: resistance[corner] * current[corner] for corner in resistance}

    text = []
    add = text.append
    add('Static IR drop at the power-virus load')
    add('======================================\n')
    add(paragraph(
        f'This file is written by ``flow/ir_report.py`` (``make ir_report``) from the sign-off solve in '
        f'``{shown(args.ir_dir)}`` and the database ``{shown(args.database)}`` (SHA-256 {power["database_sha"][:12]}, the one '
        f'that sign-off ran on), with the repository at commit {args.commit}. Edit the script, not this file.'))

    add('The solve')
    add('---------\n')
    add(paragraph(
        f'Sign-off\'s ``ir`` check solves each core rail as a resistive network with OpenROAD\'s PSM. The load '
        f'is each instance\'s average power on the power-virus workload (run ``{power["run"]}``, mode '
        f'``{power["mode"]}``) from the sign-off power analysis at the ``{power["corner"]}`` corner with extracted '
        f'parasitics. The chip draws {power["power_mw"]:.1f} mW there, of which the pads take '
        f'{power["pad_power_mw"]:.2f} mW. The pads\' own current is left out, so each rail carries '
        f'{solved_mw:.1f} mW at {supply} V ({solved_mw / supply:.1f} mA). Each rail is fed at the bond pads of its '
        f'six supply pads, on TopMetal2, from ideal sources. Layer and via resistances are the kit\'s.'))
    add(paragraph(
        f'A static solve is linear in the load current, so every drop at {scale} times the power-virus power is '
        f'{scale} times the solved drop. The limits apply at {scale} times: {args.rail_limit}% of the supply on each '
        f'rail, and {args.clock_limit}% at any clock buffer, clock gate, clock mux or clock inverter. Each rail\'s '
        f'drop is given on its own, as a share of {supply} V. A terminal is a cell\'s supply pin, fillers included, '
        'since they sit on the same rails. Where a filler and a cell that draws current drop the same, the cell is '
        'named.'))
    add(table(['rail', 'terminals', 'worst at 1x', f'worst at {scale}x', 'limit', 'where'], [
        [rail, f'{results[rail]["rows"]:,}',
         f'{1e3 * results[rail]["worst"][0]:.2f} mV ({pct(results[rail]["worst"][0], supply):.3f}%)',
         f'{1e3 * scale * results[rail]["worst"][0]:.2f} mV ({pct(results[rail]["worst"][0], supply, scale):.3f}%)',
         f'{args.rail_limit}%',
         f'{where(results[rail]["worst"], instances)}, '
         f'{region(*results[rail]["worst"][3:5], points, results[rail]["worst"][1])}']
        for rail in RAILS]))
    add(paragraph(
        f'The solver\'s own logs give {1e3 * logs["VDD"]["worst_v"]:.2f} mV on VDD and '
        f'{1e3 * logs["VSS"]["worst_v"]:.2f} mV on VSS as the worst drops.'))

    add('By region')
    add('---------\n')
    zone, keepout = points['zone'], points['keepout']
    add(paragraph(
        f'The regions are cut at the inner corner of the L ({keepout[0]:,.0f}, {keepout[3]:,.0f}) and at the '
        f'dense strap zone around it (x = {zone[0]:,.0f} to {zone[2]:,.0f}, y = {zone[1]:,.0f} to {zone[3]:,.0f}), '
        'which is the inner corner region. The south end of the west arm lies below that zone, and its north part '
        'is the rest of the west arm. The north arm is the part of the L above the keep-out and outside the zone. '
        f'Each figure is the worst terminal of the region at {scale}x.'))
    rows = []
    for place in REGIONS:
        cells = [place]
        for rail in RAILS:
            entry = results[rail]['regions'].get(place)
            cells.append('none' if entry is None else f'{pct(entry[0], supply, scale):.3f}%')
            cells.append('' if entry is None else where(entry, instances))
        rows.append(cells)
    add(table(['region', 'VDD', 'where', 'VSS', 'where'], rows))

    add('SRAM supply pins')
    add('----------------\n')
    add(paragraph(
        'Each SRAM has ``VDD!``, ``VDDARRAY!`` and ``VSS!`` as Metal4 stripes. The solver joins the stripes of one '
        'pin in a single node, so each pin has one voltage, and the spread inside the macro\'s own grid is not in '
        f'the model. Figures at {scale}x.'))
    rows = []
    for instance in sorted(points['sram']):
        cells = [f'``{instance}``']
        for rail in RAILS:
            for terminal in SRAM_PINS[rail]:
                cells.append(f'{pct(results[rail]["sram"][(instance, terminal)][0], supply, scale):.3f}%')
        stripes = [sum(1 for shape in points['sram_pin'] if shape[0] == instance and shape[1] == terminal)
                   for terminal in ('VDD!', 'VDDARRAY!', 'VSS!')]
        cells.append(' / '.join(str(count) for count in stripes))
        rows.append(cells)
    add(table(['SRAM', 'VDD!', 'VDDARRAY!', 'VSS!', 'stripes (VDD!, VDDARRAY!, VSS!)'], rows))

    add('Clock cells')
    add('-----------\n')
    add(paragraph(
        f'The database holds {len(points["clock"]):,} cells that drive a clock net: tree buffers, clock gates, '
        'muxes and inverters. The clock pads are left out, as their current is.'))
    add(table(['rail', f'worst at {scale}x', 'limit', 'where'], [
        [rail, f'{pct(results[rail]["clock"][0], supply, scale):.3f}%', f'{args.clock_limit}%',
         where(results[rail]['clock'], instances)] for rail in RAILS]))

    add('Maps')
    add('----\n')
    add(paragraph(
        f'Each map gives a rail\'s worst drop in every {args.map_pixel_um:g} um square at 1x, from blue (none) to '
        'red (the top of the scale beside it, also in mV). The rail\'s own supply pads are white and the other '
        'rail\'s grey. The keep-out strips are hatched, the AFE is dark grey and the SRAMs are outlined in black. '
        'A cross marks the worst terminal.'))
    for rail in RAILS:
        add(f'.. figure:: {os.path.basename(args.maps[rail])}\n')
        add(f'   {rail} drop at 1x.\n')

    add('Other corners')
    add('-------------\n')
    add(paragraph(
        'The solve runs at the typical corner only. At another corner the drop is the typical one times the ratio '
        'of grid resistance and the ratio of load current. The kit\'s ngspice model of parasitic aluminium '
        f'resistance has TC1 = {tc1:g} /K, so the grid is {resistance["slow"]:.2f} times as resistive at 125 C and '
        f'{resistance["fast"]:.2f} times at -40 C, and we take the vias alike. Switching current scales with the '
        'supply (1.08 / 1.2 at the slow corner, 1.32 / 1.2 at the fast one). The slow Liberty views give '
        f'{leakage["slow_mw"]:.3f} mW of leakage for the cells and SRAMs in use at 125 C, against '
        f'{power["leakage_power_mw"]:.3f} mW at the typical corner, so leakage does not matter here.'))
    rows = []
    for corner in ('slow', 'fast'):
        rows.append([corner, f'{resistance[corner]:.2f}', f'{current[corner]:.2f}', f'{factor[corner]:.2f}',
                     f'{pct(results_vdd["worst"][0], supply, scale * factor[corner]):.3f}%',
                     f'{pct(results_vss["worst"][0], supply, scale * factor[corner]):.3f}%'])
    add(table(['corner', 'resistance', 'current', 'drop', f'VDD at {scale}x', f'VSS at {scale}x'], rows))
    margin = args.rail_limit / pct(max(results_vdd['worst'][0], results_vss['worst'][0]), supply, scale * factor['slow'])
    add(paragraph(
        f'The slow corner comes to {factor["slow"]:.2f} times the typical drop, still {margin:.1f} times inside '
        f'the {args.rail_limit}% limit. The fast corner draws more current through colder metal and drops less. '
        'These corner figures are estimates, not solves.'))

    add('Left out and estimated')
    add('----------------------\n')
    add(bullet('Package, bond wires and board. Each bond pad is an ideal source.'))
    add(bullet('The supply pads\' own metal. The solver joins each pad cell\'s pin shapes through a 1 mOhm node, '
               'so the path from the bond pad through the pad cell to the core ring is ideal. The pad ring\'s '
               'rails between cells are in the model as drawn pin metal.'))
    add(bullet('The pads\' current, and the IOVDD and IOVSS rails, which feed no core cell.'))
    add(bullet('Dynamic drop. The load is the workload\'s average power, so current peaks at clock edges and the '
               'charge held in decoupling and well capacitance are not modelled.'))
    add(bullet('The SRAMs\' grids inside each macro, as above.'))
    add(bullet(f'The AFE\'s digital supply current ({1e3 * args.afe_power_w:.4f} mW) comes from its abstract '
               'Liberty view, which is an estimate until the AFE has a characterized one.'))
    add(bullet('Power, and so current, comes from typical-corner models only. The other corners are scaled from '
               'it as above.'))
    add('')
    add('Verdict')
    add('-------\n')
    if failures:
        add('The report fails:\n')
        for failure in failures:
            add(bullet(failure))
        add('')
    else:
        add(paragraph(f'Both rails and every clock cell are within their limits at {scale} times the power-virus '
                      'power.'))
    with open(path, 'w') as stream:
        stream.write('\n'.join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--ir-dir', required=True, help="signoff's ir/ output")
    parser.add_argument('--signoff-report', required=True, help="signoff's report.json of the same run")
    parser.add_argument('--database', required=True, help='the database that signoff ran on')
    parser.add_argument('--points', required=True, help='flow/ir_points.tcl output for that database')
    parser.add_argument('--instances', required=True, help="signoff's power/instances.tsv of the same run")
    parser.add_argument('--leakage-lib', action='append', default=[], help='slow-corner Liberty for the leakage at 125 C')
    parser.add_argument('--supply', type=float, required=True)
    parser.add_argument('--scale', type=float, default=1.25)
    parser.add_argument('--rail-limit', type=float, default=2.0, help='percent of the supply at --scale')
    parser.add_argument('--clock-limit', type=float, default=1.5, help='percent of the supply at --scale')
    parser.add_argument('--metal-tc1', type=float, default=3.53e-3)
    parser.add_argument('--summary', required=True, help='worst drops at --scale, for flow/ir_derate.py')
    parser.add_argument('--document', help='reStructuredText report')
    parser.add_argument('--map-vdd', default='ir_vdd.png')
    parser.add_argument('--map-vss', default='ir_vss.png')
    parser.add_argument('--map-pixel-um', type=float, default=6.0)
    parser.add_argument('--commit', default='unknown')
    args = parser.parse_args()
    args.maps = {'VDD': args.map_vdd, 'VSS': args.map_vss}

    try:
        points = read_points(args.points)
        power = read_signoff(args.signoff_report, args.database)
        instances = read_instances(args.instances)
        logs = {rail: read_log(os.path.join(args.ir_dir, f'{rail}.log')) for rail in RAILS}
        results = {}
        for rail in RAILS:
            results[rail] = analyse(rail, read_voltages(os.path.join(args.ir_dir, f'{rail}.voltage.csv')), points,
                                    instances, args.supply, args.scale)
            if results[rail]['worst'][0] < logs[rail]['worst_v'] - 5e-6:
                raise InputError(f'{rail}: the worst terminal drop is below the solver\'s own worst drop')
        leakage_mw, unknown = read_leakage(args.leakage_lib, points['master'])
        unknown = [master for master in unknown if not re.search(r'fill|Filler|Corner|IOPad|bondpad|dre_afe|antenna', master, re.I)]
        if args.document and not args.leakage_lib:
            raise InputError('the document needs --leakage-lib')
        if args.leakage_lib and unknown:
            raise InputError(f'no leakage for {", ".join(unknown)}')
        afe = re.search(r'"u_afe"\s+"([-\d.eE+]+)"', open(os.path.join(args.ir_dir, 'VDD.tcl')).read()) \
            if os.path.exists(os.path.join(args.ir_dir, 'VDD.tcl')) else None
        args.afe_power_w = float(afe.group(1)) if afe else 0.0
    except InputError as error:
        print(f'ir_report: FAIL cannot run: {error}')
        return 2

    # LIMITS
    failures = []
    for rail in RAILS:
        worst = results[rail]['worst']
        clock = results[rail]['clock']
        print(f'ir_report: {rail} worst {1e3 * worst[0]:.2f} mV ({pct(worst[0], args.supply):.3f}%) at 1x, '
              f'{pct(worst[0], args.supply, args.scale):.3f}% at {args.scale}x, at {worst[1]}/{worst[2]} '
              f'({worst[3]:.1f}, {worst[4]:.1f}), {region(worst[3], worst[4], points, worst[1])}')
        for place in REGIONS:
            entry = results[rail]['regions'].get(place)
            if entry:
                print(f'ir_report: {rail} {place}: {pct(entry[0], args.supply, args.scale):.3f}% at {entry[1]}')
        print(f'ir_report: {rail} clock cells worst {pct(clock[0], args.supply, args.scale):.3f}% at {args.scale}x, '
              f'at {clock[1]}')
        if pct(worst[0], args.supply, args.scale) > args.rail_limit:
            failures.append(f'{rail} drop {pct(worst[0], args.supply, args.scale):.3f}% at {args.scale}x over '
                            f'{args.rail_limit}%, at {worst[1]}/{worst[2]}')
        if pct(clock[0], args.supply, args.scale) > args.clock_limit:
            failures.append(f'{rail} clock cells {pct(clock[0], args.supply, args.scale):.3f}% at {args.scale}x '
                            f'over {args.clock_limit}%, at {clock[1]}')
    for (instance, terminal), entry in sorted({**results['VDD']['sram'], **results['VSS']['sram']}.items()):
        print(f'ir_report: SRAM {instance}/{terminal} {pct(entry[0], args.supply, args.scale):.3f}% at {args.scale}x')

    with open(args.summary, 'w') as stream:
        for rail in RAILS:
            stream.write(f'{rail}\tworst_v\t{args.scale * results[rail]["worst"][0]:.6f}\n')
            stream.write(f'{rail}\tclock_v\t{args.scale * results[rail]["clock"][0]:.6f}\n')
        stream.write(f'scale\t{args.scale}\n')
    if args.document:
        leakage = {'slow_mw': leakage_mw}
        write_document(args.document, args, points, instances, results, logs, power, leakage, failures)
        print(f'ir_report: {args.document}')
    for failure in failures:
        print(f'ir_report: FAIL {failure}')
    if failures:
        return 1
    print('ir_report: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
