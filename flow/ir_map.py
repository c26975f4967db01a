#!/usr/bin/env python3
"""Draws a rail's static drop from signoff's ir/NET.voltage.csv as a PNG heat map."""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # BLUE TO RED
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 200)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b''.join(b'\x00' + bytes(v for rgb in pixels[y * width:(y + 1) * width] for v in rgb) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as stream:
        stream.write(b'\x89PNG\r\n\x1a\n')
        stream.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        stream.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('voltages')
    parser.add_argument('png')
    parser.add_argument('--nominal', type=float, required=True, help='rail voltage: the supply for VDD, 0 for VSS')
    parser.add_argument('--supply', type=float, required=True)
    parser.add_argument('--die', type=float, required=True, help='die side in um')
    parser.add_argument('--pixels', type=int, default=264)
    parser.add_argument('--full-scale', type=float, help='drop in percent of the supply at full red, the worst drop if not given')
    args = parser.parse_args()

    # WORST DROP PER PIXEL
    size = args.pixels
    worst = [None] * (size * size)
    rows = 0
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            try:
                x, y, volts = float(row['X location']), float(row['Y location']), float(row['Voltage'])
            except (KeyError, ValueError):
                sys.exit(f'ir_map: unreadable row {row}')
            column = min(size - 1, max(0, int(x / args.die * size)))
            line = min(size - 1, max(0, int((args.die - y) / args.die * size)))
            drop = 100.0 * abs(volts - args.nominal) / args.supply
            index = line * size + column
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
            rows += 1
    if rows == 0:
        sys.exit(f'ir_map: no rows in {args.voltages}')

    peak = max(drop for drop in worst if drop is not None)
    full_scale = args.full_scale or peak
    pixels = [(235, 235, 235) if drop is None else colour(drop / full_scale) for drop in worst]
    write_png(args.png, pixels, size, size)
    print(f'ir_map: {rows} instances, worst {peak:.3f}% of {args.supply} V, full red at {full_scale:.3f}%, {args.png}')


if __name__ == '__main__':
    main()
