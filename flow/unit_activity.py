#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

COMMAND = 'flow/unit_activity.py (make unit_power)'
CORNERS = ('typ', 'slow', 'fast')

# UNITS
# The first matching instance-name prefix wins. The clock tree is every cell that clock
# tree synthesis and the clock skew repair placed at the top level.
UNITS = (
    ('AFE port', ('u_core/u_afe_port/',)),
    ('CIC', ('u_core/u_cic/',)),
    ('FIR lane', ('u_core/u_fir/g_lane',)),
    ('FIR control', ('u_core/u_fir/',)),
    ('FIR SRAMs', ('u_core/coef/', 'u_core/hist')),
    ('LMS', ('u_core/u_lms/',)),
    ('look-ahead', ('u_core/u_lookahead/',)),
    ('look-ahead SRAMs', ('u_core/look',)),
    ('crossfade', ('u_core/u_crossfade/',)),
    ('TDM', ('u_core/u_tdm/',)),
    ('SPI and registers', ('u_core/u_spi/', 'u_core/u_regs/')),
    ('BIST', ('u_core/u_bist/',)),
    ('clocks and resets', ('u_core/u_clocks/',)),
    ('clock tree', ('clkbuf', 'clk_', 'clkload', 'clkdelay', 'delaybuf')),
    ('pads', ('pad_',)),
    ('AFE macro', ('u_afe/',)),
)
OTHER = 'other'
REGISTER = re.compile(r'sg13g2_s?df')


def unit_of(instance):
    for name, prefixes in UNITS:
        if any((instance + '/').startswith(prefix) for prefix in prefixes):
            return name
    return OTHER


def read_tsv(path, columns):
    if not os.path.exists(path):
        raise SystemExit(f'unit_activity: FAIL {path} is missing')
    with open(path, newline='') as handle:
        rows = list(csv.DictReader(handle, delimiter='\t'))
    if not rows or any(column not in rows[0] for column in columns):
        raise SystemExit(f'unit_activity: FAIL {path} has no rows or lacks one of {columns}')
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        raise SystemExit(f'unit_activity: FAIL {path}: unreadable {column} "{row[column]}" of {row["instance"]}')


def power_by_unit(path):
    rows = read_tsv(path, ('instance', 'cell', 'total_w'))
    power, count = {}, {}
    for row in rows:
        unit = unit_of(row['instance'])
        power[unit] = power.get(unit, 0.0) + number(row, 'total_w', path)
        count[unit] = count.get(unit, 0) + 1
    return power, count


def activity_by_unit(path, period_ns):
    rows = read_tsv(path, ('instance', 'cell', 'pin', 'density_per_s', 'origin'))
    nets, registers, missing = {}, {}, 0
    for row in rows:
        unit = unit_of(row['instance'])
        toggles = number(row, 'density_per_s', path) * period_ns * 1e-9
        if row['origin'] != 'user':
            missing += 1
        nets.setdefault(unit, []).append(toggles)
        if REGISTER.match(row['cell']) and row['pin'] == 'Q':
            registers.setdefault(unit, []).append(toggles)
    return nets, registers, missing


def mean(values):
    return sum(values) / len(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description='Toggle rate and power of each unit on the power-virus activity.')
    parser.add_argument('--dir', required=True, help='instances_CORNER.tsv and outputs_typ.tsv of flow/unit_power.tcl')
    parser.add_argument('--reference', required=True, help="signoff's instances.tsv of its typical power")
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--tolerance', type=float, default=3.0, help='percent against the reference total')
    parser.add_argument('--source', default='', help='database and commit named in the table')
    args = parser.parse_args()

    with open(args.design) as handle:
        period_ns = json.load(handle)['clocks'][0]['period_ns']

    power, count = {}, {}
    for corner in CORNERS:
        power[corner], count[corner] = power_by_unit(os.path.join(args.dir, f'instances_{corner}.tsv'))
    nets, registers, missing = activity_by_unit(os.path.join(args.dir, 'outputs_typ.tsv'), period_ns)
    reference, _ = power_by_unit(args.reference)

    # CHECKS
    failures = []
    for name, _ in UNITS:
        if count['typ'].get(name, 0) == 0:
            failures.append(f'no instance of unit {name}')
    if missing:
        failures.append(f'{missing} output pins without the activity')
    totals = {corner: sum(power[corner].values()) for corner in CORNERS}
    reference_total = sum(reference.values())
    deviation = 100.0 * (totals['typ'] - reference_total) / reference_total
    if abs(deviation) > args.tolerance:
        failures.append(f'typical total {1e3 * totals["typ"]:.2f} mW is {deviation:+.1f}% from the signoff '
                        f'total {1e3 * reference_total:.2f} mW, more than {args.tolerance}%')

    # TABLE
    names = [name for name, _ in UNITS] + [OTHER]
    header = ('unit', 'cells', 'toggles per cycle per net', 'toggles per cycle per register', 'typical mW',
              'share', 'slow mW', 'fast mW', 'signoff typical mW')
    rows = []
    for name in names:
        rows.append((name, str(count['typ'].get(name, 0)), f'{mean(nets.get(name, [])):.4f}',
                     f'{mean(registers.get(name, [])):.4f}' if registers.get(name) else '',
                     f'{1e3 * power["typ"].get(name, 0.0):.3f}',
                     f'{100.0 * power["typ"].get(name, 0.0) / totals["typ"]:.1f}%',
                     f'{1e3 * power["slow"].get(name, 0.0):.3f}', f'{1e3 * power["fast"].get(name, 0.0):.3f}',
                     f'{1e3 * reference.get(name, 0.0):.3f}'))
    all_nets = [value for values in nets.values() for value in values]
    all_registers = [value for values in registers.values() for value in values]
    rows.append(('total', str(sum(count['typ'].values())), f'{mean(all_nets):.4f}', f'{mean(all_registers):.4f}',
                 f'{1e3 * totals["typ"]:.3f}', '100.0%', f'{1e3 * totals["slow"]:.3f}',
                 f'{1e3 * totals["fast"]:.3f}', f'{1e3 * reference_total:.3f}'))

    with open(os.path.join(args.dir, 'power_by_unit.csv'), 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)
    with open(os.path.join(args.dir, 'power_by_unit.rst'), 'w') as handle:
        handle.write(f'.. Generated by {COMMAND}{", " + args.source if args.source else ""}\n\n')
        handle.write('.. list-table::\n   :header-rows: 1\n\n')
        for row in (header,) + tuple(rows):
            handle.write('   * - ' + '\n     - '.join(cell or ' ' for cell in row) + '\n')

    width = [max(len(row[k]) for row in (header,) + tuple(rows)) for k in range(len(header))]
    for row in (header,) + tuple(rows):
        print('  '.join(cell.rjust(width[k]) if k else cell.ljust(width[k]) for k, cell in enumerate(row)))
    print(f'unit_activity: typical {1e3 * totals["typ"]:.2f} mW against signoff {1e3 * reference_total:.2f} mW '
          f'({deviation:+.2f}%), slow {1e3 * totals["slow"]:.2f} mW, fast {1e3 * totals["fast"]:.2f} mW, '
          f'clk period {period_ns} ns')
    for failure in failures:
        print(f'unit_activity: FAIL {failure}')
    if not failures:
        print('unit_activity: PASS')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
