#!/usr/bin/env python3
"""Late cell-delay factor for a supply drop, from the kit's standard-cell Liberty at two supplies of one process and temperature."""
import argparse
import re
import sys

# Each corner's pair: the corner's own supply and the kit's higher one at the same process and temperature.
PAIRS = {
    'slow': ('sg13g2_stdcell_slow_1p08V_125C.lib', 1.08, 'sg13g2_stdcell_slow_1p35V_125C.lib', 1.35),
    'fast': ('sg13g2_stdcell_fast_1p32V_m40C.lib', 1.32, 'sg13g2_stdcell_fast_1p65V_m40C.lib', 1.65),
}
ALPHAS = (1.0, 1.5, 2.0)
TABLE = re.compile(r'(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                   r'\s*values\s*\((.*?)\);', re.S)


def read_tables(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'ir_derate: FAIL cannot run: {error}')
    tables = {}
    parts = re.split(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
    for name, body in zip(parts[1::2], parts[2::2]):
        if name not in masters:
            continue
        for number, found in enumerate(TABLE.finditer(body)):
            values = [float(value) for value in re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', found.group(4))]
            tables[(name, number)] = (found.group(1), found.group(2), found.group(3), values)
    return tables, {name for name in parts[1::2]}


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def threshold(ratio, low, high, alpha):
    # Delay as V / (V - Vt)^alpha: the threshold that gives the ratio of the two tables.
    spread = (ratio * high / low) ** (1.0 / alpha)
    return (spread * low - high) / (spread - 1.0)


def sensitivity(ratio, low, high, alpha):
    return alpha / (low - threshold(ratio, low, high, alpha)) - 1.0 / low


def factor(ratio, low, high, alpha, drop):
    vt = threshold(ratio, low, high, alpha)
    return (low - drop) / low * ((low - vt) / (low - drop - vt)) ** alpha


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib-dir', required=True, help="the kit's sg13g2_stdcell/lib")
    parser.add_argument('--points', required=True, help='flow/ir_points.tcl output, for the masters in use')
    parser.add_argument('--summary', required=True, help='flow/ir_report.py summary, for the drops')
    parser.add_argument('--tcl', required=True, help='factors for flow/sta_ir.tcl')
    parser.add_argument('--share', type=float, default=0.95, help='percentile of the delay ratios that sets the factor')
    args = parser.parse_args()

    # INPUTS
    masters = set()
    try:
        for line in open(args.points):
            fields = line.split('\t')
            if fields[0] == 'master':
                masters.add(fields[1])
        drops = {}
        for line in open(args.summary):
            fields = line.split()
            if len(fields) == 3 and fields[1] == 'worst_v':
                drops[fields[0]] = float(fields[2])
    except (OSError, ValueError) as error:
        sys.exit(f'ir_derate: FAIL cannot run: {error}')
    if set(drops) != {'VDD', 'VSS'}:
        sys.exit(f'ir_derate: FAIL cannot run: {args.summary} lacks the worst drop of VDD or VSS')
    drop = drops['VDD'] + drops['VSS']
    print(f'ir_derate: supply drop {1e3 * drops["VDD"]:.2f} mV (VDD) + {1e3 * drops["VSS"]:.2f} mV (VSS) = {1e3 * drop:.2f} mV')

    # RATIOS
    results = {}
    for corner, (low_file, low, high_file, high) in PAIRS.items():
        low_tables, low_cells = read_tables(f'{args.lib_dir}/{low_file}', masters)
        high_tables, _ = read_tables(f'{args.lib_dir}/{high_file}', masters)
        used = sorted(master for master in masters if master in low_cells)
        if not used:
            sys.exit(f'ir_derate: FAIL cannot run: no master in use is in {low_file}')
        ratios = []
        skipped = 0
        for key, (_, index_1, index_2, values) in low_tables.items():
            if key not in high_tables:
                sys.exit(f'ir_derate: FAIL cannot run: {key[0]} table {key[1]} is missing from {high_file}')
            _, other_1, other_2, others = high_tables[key]
            if (index_1, index_2) != (other_1, other_2) or len(values) != len(others):
                skipped += 1
                continue
            ratios.extend(value / other for value, other in zip(values, others) if value > 0 and other > 0)
        if len(ratios) < 100:
            sys.exit(f'ir_derate: FAIL cannot run: only {len(ratios)} delay entries compared for {corner}')
        chosen = percentile(ratios, args.share)
        median = percentile(ratios, 0.5)
        secant = (chosen - 1.0) / chosen / (high - low)
        line = (f'ir_derate: {corner} {low} V against {high} V: {len(used)} cells in use, {len(ratios)} delay entries, '
                f'{skipped} tables with other indices left out; ratio median {median:.3f}, '
                f'{100 * args.share:.0f}th percentile {chosen:.3f} (secant {secant:.2f} /V)')
        print(line)
        for alpha in ALPHAS:
            print(f'ir_derate: {corner} alpha {alpha:.1f}: Vt {threshold(chosen, low, high, alpha):.3f} V, '
                  f'sensitivity {sensitivity(chosen, low, high, alpha):.2f} /V (median {sensitivity(median, low, high, alpha):.2f}), '
                  f'factor {factor(chosen, low, high, alpha, drop):.4f}')
        # The steepest of the alphas sets the factor.
        results[corner] = max(factor(chosen, low, high, alpha, drop) for alpha in ALPHAS)

    with open(args.tcl, 'w') as stream:
        stream.write('# Written by flow/ir_derate.py\n')
        for corner, value in results.items():
            stream.write(f'set ir_late_factor({corner}) {value:.4f}\n')
            print(f'ir_derate: {corner} late cell factor {value:.4f}')


if __name__ == '__main__':
    main()
