#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

MODES = ('func', 'shift')
SESSIONS = (('slow', 'setup'), ('fast', 'hold'))
CORNER_NAMES = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}
CLASSES = (
    ('afe_in', 'AFE inputs', 'paths ending at the input pins of ``u_afe`` (``reset``, ``enable[*]``)'),
    ('afe_out', 'AFE outputs', 'paths starting at the output pins of ``u_afe`` (``data_high[*]``, ``data_low[*]``)'),
    ('spi_in', 'SPI inputs', 'paths from the ports ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi``'),
    ('spi_out', 'SPI output', 'paths to the port ``spi_miso``'),
    ('tdm_out', 'TDM outputs', 'paths to the ports ``tdm_data``, ``tdm_fsync`` and ``tdm_ovl[*]``'),
)
# Sign-off's slack items that together cover every check of a session.
SIGNOFF_ITEMS = {'setup': ('setup', 'recovery', 'output_setup'), 'hold': ('hold', 'removal', 'output_hold')}

SLACK = re.compile(r'^report_targets: (\S+) (\S+) (\S+) (setup|hold) (-?[0-9.]+) (\S+) from (\S+) clocks (\S+) (\S+)( not judged)?$')
HELD = re.compile(r'^report_targets: (\S+) (\S+) (afe_\S+) (setup|hold) none clock (\S+) at constant ([01])$')
UNCERTAINTY = re.compile(r'^report_targets: (\S+) (\S+) uncertainty (setup|hold) ([0-9.]+) (.+)$')
VERDICT = re.compile(r'^report_targets: (PASS|FAIL) (\S+) (\S+) (setup|hold)\b')


class InputError(Exception):
    pass


def read_log(path, mode, corner, check):
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    classes = {}
    uncertainty = {}
    verdict = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip()
            if not line.startswith('report_targets:'):
                continue
            found = SLACK.match(line) or HELD.match(line) or UNCERTAINTY.match(line) or VERDICT.match(line)
            if not found:
                raise InputError(f'{path}:{number}: unparsed line')
            if found.re is VERDICT:
                verdict = found.group(1)
                fields = found.group(2, 3, 4)
            elif found.re is HELD:
                fields = found.group(1, 2, 4)
                classes[found.group(3)] = {'slack': None, 'clock': found.group(5), 'value': found.group(6)}
            elif found.re is UNCERTAINTY:
                fields = found.group(1, 2, 3)
                for clock in found.group(5).split():
                    uncertainty[clock] = float(found.group(4))
            else:
                fields = found.group(1, 2, 4)
                classes[found.group(3)] = {
                    'slack': float(found.group(5)), 'endpoint': found.group(6), 'startpoint': found.group(7),
                    'launch': found.group(8), 'capture': found.group(9)}
            if fields != (mode, corner, check):
                raise InputError(f'{path}:{number}: a line of {" ".join(fields)}, expected {mode} {corner} {check}')
    if verdict is None:
        raise InputError(f'{path} has no verdict line')
    for name in [entry[0] for entry in CLASSES] + ['all']:
        if name not in classes:
            raise InputError(f'{path} has no line for {name}')
    if not uncertainty:
        raise InputError(f'{path} has no uncertainty line')
    return {'classes': classes, 'uncertainty': uncertainty, 'verdict': verdict}


def sha256(path):
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(path, database_sha):
    """Sign-off's worst slack of every check of each session, and whether it timed this database."""
    if not os.path.exists(path):
        raise InputError(f'{path} is missing')
    with open(path) as stream:
        report = json.load(stream)
    try:
        items = report['checks']['slack']['items']
        inputs = report['inputs']
    except (KeyError, TypeError):
        raise InputError(f'{path} has no slack items or inputs')
    if database_sha not in inputs.values():
        raise InputError(f'{path} is a sign-off of another database')
    worst = {}
    for item in items:
        kind, mode, corner = (item['name'].split('/') + ['', ''])[:3]
        found = re.match(r'(-?[0-9.]+) ns', item['text'])
        if not found:
            raise InputError(f'{path}: unparsed slack item "{item["name"]}"')
        for check, kinds in SIGNOFF_ITEMS.items():
            if kind in kinds:
                key = (mode, corner, check)
                worst[key] = min(worst.get(key, float('inf')), float(found.group(1)))
    return worst


def shown(path):
    """A path under the project as the project names it, any other by its last folders."""
    path = os.path.abspath(path)
    for root in (os.getcwd(), os.path.realpath(os.getcwd())):
        if path.startswith(root + os.sep):
            return os.path.relpath(path, root)
    found = re.search(r'(build/.*)$', path)
    return found.group(1) if found else path


def figure(value):
    return f'{value:+.3f}'


def result(found):
    if found['slack'] is None:
        return f'not timed, ``{found["clock"]}`` at {found["value"]}'
    return figure(found['slack'])


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return lines + ['']


def document(args, sessions, signoff, database_sha):
    columns = [(mode, corner, check) for mode in MODES for corner, check in SESSIONS]
    header = ['class'] + [f'``{mode}`` {check}, {corner} (ns)' for mode, corner, check in columns]
    rows = []
    for name, title, _ in CLASSES:
        rows.append([title] + [result(sessions[key]['classes'][name]) for key in columns])
    rows.append(['whole design (not judged)'] + [figure(sessions[key]['classes']['all']['slack']) for key in columns])
    rows.append(["sign-off's ``slack``"] + [
        figure(signoff[(key[0], CORNER_NAMES[key[1]], key[2])]) for key in columns])
    uncertainty = []
    for key in columns:
        values = sorted(set(sessions[key]['uncertainty'].values()))
        uncertainty.append(' and '.join(f'{value:.3f}' for value in values))
    rows.append(['clock uncertainty'] + uncertainty)

    failing = [(key, name) for key in columns for name, _, _ in CLASSES
               if (sessions[key]['classes'][name]['slack'] or 0) < 0]
    verdict = 'pass' if not failing else 'fail, ' + ', '.join(f'{name} {key[0]} {key[2]}' for key, name in failing)

    lines = [
        'Interface timing',
        '================',
        '',
        f'This file is written by ``flow/targets_table.py`` (``make report_targets``) from the database',
        f'``{shown(args.database)}`` (SHA-256 {database_sha[:12]}) with the parasitics of its sign-off run in',
        f'``{shown(args.signoff_out)}``, with the repository at commit {args.commit}. Edit the scripts, not',
        'this file.',
        '',
        'Each mode is timed with its own SDC as sign-off times it: the kit Liberty of the corner, propagated',
        'clocks, on-chip variation with the derates that the SDC sets, and the SPEF that sign-off extracted',
        'for the corner. Setup is judged at the slow corner and hold at the fast one. ``flow/report_targets.tcl``',
        'runs one OpenROAD session per mode and corner and gives the worst slack of each class over every',
        'path group.',
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - class',
        '     - paths',
    ]
    for _, title, description in CLASSES:
        lines += [f'   * - {title}', f'     - {description}']
    lines.append('')
    held = sorted({(key[0], found['clock'], found['value']) for key in columns
                   for found in sessions[key]['classes'].values() if found['slack'] is None})
    for mode, clock, value in held:
        lines += [
            f'The AFE clock is gated off in test mode, so case analysis holds ``{clock}`` at {value} in ``{mode}``',
            'and the AFE pins have no timed path there. ``flow/report_targets.tcl`` accepts an empty AFE class',
            'only when it finds that pin at a constant, and fails on any other empty class.',
            '']
    captures = []
    for mode in MODES:
        clocks = sorted({sessions[key]['classes']['tdm_out']['capture'] for key in columns if key[0] == mode})
        captures.append(f'``{" and ".join(clocks)}`` in ``{mode}``')
    lines += [
        '``spi_sclk`` clocks the SPI registers in ``func`` and is deselected by the clock mux in ``shift``, so',
        'no data path starts at it and the SPI input figures are those of ``spi_cs_n`` and ``spi_mosi``. The',
        f'TDM outputs are timed against {" and against ".join(captures)}, as each SDC defines.',
        '']
    lines += [f'Verdict: **{verdict}**.', '', 'Results', '-------', '']
    lines += table(header, rows)
    lines += [
        'The whole-design row is the worst slack of every path and check in the session, and it must match',
        "sign-off's worst of its setup, recovery and output setup items (slow) or hold, removal and output",
        'hold items (fast) for the same database. The clock uncertainty is read back from the constraints',
        'that the timer holds after each SDC, for every clock of the mode.',
        '',
        'Worst endpoints',
        '---------------',
        '',
    ]
    rows = []
    for key in columns:
        for name, title, _ in CLASSES:
            found = sessions[key]['classes'][name]
            if found['slack'] is None:
                continue
            rows.append([f'``{key[0]}`` {key[2]}', title, figure(found['slack']), f'``{found["startpoint"]}``',
                         f'``{found["endpoint"]}``', f'{found["launch"]} to {found["capture"]}'])
    lines += table(['mode, check', 'class', 'slack (ns)', 'from', 'to', 'clocks'], rows)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--logs', required=True, help='folder of the report_targets session logs')
    parser.add_argument('--database', required=True, help='the database that the sessions timed')
    parser.add_argument('--signoff-out', required=True, help="sign-off's output folder for that database")
    parser.add_argument('--commit', default='unknown')
    parser.add_argument('--tolerance', type=float, default=0.002, help="ns between the whole design and sign-off")
    parser.add_argument('--document', required=True)
    args = parser.parse_args()
    try:
        sessions = {}
        for mode in MODES:
            for corner, check in SESSIONS:
                sessions[(mode, corner, check)] = read_log(
                    os.path.join(args.logs, f'{mode}_{corner}.log'), mode, corner, check)
        database_sha = sha256(args.database)
        signoff = read_signoff(os.path.join(args.signoff_out, 'report.json'), database_sha)
        for (mode, corner, check), session in sessions.items():
            key = (mode, CORNER_NAMES[corner], check)
            if key not in signoff:
                raise InputError(f'sign-off gives no {check} slack for {mode} {CORNER_NAMES[corner]}')
            own = session['classes']['all']['slack']
            if abs(own - signoff[key]) > args.tolerance:
                raise InputError(f'{mode} {corner} {check} whole design {own:+.3f} ns, sign-off {signoff[key]:+.3f} ns')
            print(f'targets_table: {mode} {corner} {check} whole design {own:+.3f} ns, sign-off {signoff[key]:+.3f} ns')
        text = document(args, sessions, signoff, database_sha)
    except InputError as error:
        print(f'targets_table: FAIL {error}')
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(args.document)), exist_ok=True)
    with open(args.document, 'w') as stream:
        stream.write(text + '\n')
    print(f'targets_table: wrote {args.document}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
