import argparse
import collections
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree


def category_counts(path):
    root = ElementTree.parse(path).getroot()
    items = root.find('items')
    if items is None:
        raise ValueError(f'{path}: no items section')
    counts = collections.Counter()
    for item in items.findall('item'):
        category = item.findtext('category')
        if category is None:
            raise ValueError(f'{path}: an item without a category')
        counts[category.strip().strip("'")] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description='Counts the markers of KLayout report databases.')
    parser.add_argument('report', help='a .lyrdb file, or a folder whose .lyrdb files are all read')
    parser.add_argument('--label', required=True)
    parser.add_argument('--log', help='run log that must hold one of the --verdict lines')
    parser.add_argument('--verdict', action='append', default=[])
    parser.add_argument('--expect', help='a planted fault: pass only when this rule has markers')
    parser.add_argument('--known', action='append', default=[], metavar='PREFIX=COUNT',
                        help='a listed miss: the rules that start with PREFIX must hold exactly COUNT markers together')
    args = parser.parse_args()

    if args.log:
        text = open(args.log, errors='replace').read() if os.path.exists(args.log) else ''
        if not any(line in text for line in args.verdict):
            print(f'{args.label}: FAIL the run ended without a verdict, see {args.log}')
            return 1

    paths = sorted(glob.glob(os.path.join(args.report, '*.lyrdb'))) if os.path.isdir(args.report) else [args.report]
    paths = [path for path in paths if os.path.exists(path)]
    if not paths:
        print(f'{args.label}: FAIL no report database at {args.report}')
        return 1
    counts = collections.Counter()
    try:
        for path in paths:
            counts.update(category_counts(path))
    except (ElementTree.ParseError, ValueError) as error:
        print(f'{args.label}: FAIL {error}')
        return 1

    for category, count in sorted(counts.items()):
        print(f'{args.label}: {count} of {category}')
    known = {}
    for entry in args.known:
        prefix, _, count = entry.partition('=')
        if not prefix or not count.isdigit():
            print(f'{args.label}: FAIL cannot read --known {entry}')
            return 1
        known[prefix] = int(count)
    for prefix, count in known.items():
        found = sum(number for category, number in counts.items() if category.startswith(prefix))
        if found != count:
            print(f'{args.label}: FAIL {found} markers of {prefix}*, the listed miss has {count}')
            return 1
        print(f'{args.label}: {found} markers of {prefix}* as listed (a known miss)')
    total = sum(number for category, number in counts.items()
                if not any(category.startswith(prefix) for prefix in known))
    if args.expect:
        if counts[args.expect] > 0:
            print(f'{args.label}: PASS the planted fault is reported ({counts[args.expect]} of {args.expect})')
            return 0
        print(f'{args.label}: FAIL the planted fault is not reported as {args.expect}')
        return 1
    if total:
        print(f'{args.label}: FAIL {total} markers beyond the listed misses')
        return 1
    print(f'{args.label}: PASS 0 markers beyond the listed misses in {len(paths)} report databases')
    return 0


if __name__ == '__main__':
    sys.exit(main())
