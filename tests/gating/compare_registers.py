#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

# REGISTER TRACES
# Every variable of the chip is hashed over its whole list of changes, time and value,
# and the two runs must agree on each variable that both have with the same width.


def read_header(handle):
    codes = {}
    scope = []
    for line in handle:
        if line.startswith(b'$enddefinitions'):
            return codes
        fields = line.split()
        if not fields:
            continue
        if fields[0] == b'$scope':
            scope.append(fields[2].decode())
        elif fields[0] == b'$upscope':
            scope.pop()
        elif fields[0] == b'$var':
            name = '.'.join(scope + [fields[4].decode()])
            codes.setdefault(fields[3], []).append((name, int(fields[2])))
    raise SystemExit('compare_registers: FAIL no end of definitions')


def trace(path):
    hashes = {}
    counts = {}
    with open(path, 'rb') as handle:
        codes = read_header(handle)
        time = b'0'
        for line in handle:
            if not line.strip():
                continue
            first = line[0]
            if first == 35:
                time = line[1:].strip()
                continue
            if first in (98, 114):
                fields = line.split()
                if len(fields) != 2:
                    raise SystemExit(f'compare_registers: FAIL {path}: unread line "{line.decode().strip()}"')
                value, code = fields
            elif first in (36,):
                continue
            else:
                value, code = line[:1], line[1:].strip()
                if value not in (b'0', b'1', b'x', b'z', b'X', b'Z') or not code:
                    raise SystemExit(f'compare_registers: FAIL {path}: unread line "{line.decode().strip()}"')
            entry = hashes.get(code)
            if entry is None:
                entry = hashes[code] = hashlib.blake2b(digest_size=16)
                counts[code] = 0
            entry.update(time + b' ' + value + b'\n')
            counts[code] += 1
    result = {}
    for code, names in codes.items():
        digest = hashes[code].hexdigest() if code in hashes else None
        for name, width in names:
            result[re.sub(r'^.*?\.dut\.', 'dut.', name)] = (width, digest, counts.get(code, 0))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('candidate')
    parser.add_argument('--ignore', action='append', default=[],
                        help='regular expression of variables allowed to differ')
    parser.add_argument('--run', default='')
    args = parser.parse_args()
    reference = trace(args.reference)
    candidate = trace(args.candidate)
    ignore = [re.compile(pattern) for pattern in args.ignore]
    common = [name for name in reference if name in candidate and name.startswith('dut.')
              and reference[name][0] == candidate[name][0]]
    if len(common) < 1000:
        print(f'compare_registers: FAIL {args.run} only {len(common)} variables in common')
        return 1
    differ = [name for name in common if reference[name][1] != candidate[name][1]]
    allowed = [name for name in differ if any(pattern.search(name) for pattern in ignore)]
    failed = [name for name in differ if name not in allowed]
    for name in failed[:40]:
        print(f'compare_registers: FAIL {args.run} {name}: {reference[name][2]} changes against {candidate[name][2]}')
    print(f'compare_registers: {args.run} {len(common)} variables compared, {len(differ)} differ, '
          f'{len(allowed)} of them allowed, {len(failed)} not')
    if failed:
        return 1
    print(f'compare_registers: PASS {args.run}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
