#!/usr/bin/env python3
"""Draws a rail's static drop from signoff's ir/NET.voltage.csv as a PNG heat map."""
import argparse
import csv
import struct
import sys
import zlib

FONT = {
    '0': ('01110', '10001', '10011', '10101', '11001', '10001', '01110'),
    '1': ('00100', '01100', '00100', '00100', '00100', '00100', '01110'),
    '2': ('01110', '10001', '00001', '00010', '00100', '01000', '11111'),
    '3': ('11110', '00001', '00001', '01110', '00001', '00001', '11110'),
    '4': ('00010', '00110', '01010', '10010', '11111', '00010', '00010'),
    '5': ('11111', '10000', '11110', '00001', '00001', '10001', '01110'),
    '6': ('00110', '01000', '10000', '11110', '10001', '10001', '01110'),
    '7': ('11111', '00001', '00010', '00100', '01000', '01000', '01000'),
    '8': ('01110', '10001', '10001', '01110', '10001', '10001', '01110'),
    '9': ('01110', '10001', '10001', '01111', '00001', '00010', '01100'),
    '.': ('00000', '00000', '00000', '00000', '00000', '01100', '01100'),
    '%': ('11001', '11010', '00010', '00100', '01000', '01011', '10011'),
    ' ': ('00000',) * 7,
    'D': ('11110', '10001', '10001', '10001', '10001', '10001', '11110'),
    'S': ('01111', '10000', '10000', '01110', '00001', '00001', '11110'),
    'V': ('10001', '10001', '10001', '10001', '10001', '01010', '00100'),
    'm': ('00000', '00000', '11010', '10101', '10101', '10101', '10101'),
    'x': ('00000', '00000', '10001', '01010', '00100', '01010', '10001'),
}
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
BACKGROUND = (235, 235, 235)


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


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [WHITE] * (width * height)

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = rgb

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.pixels[y * self.width + x] = rgb

    def outline(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.set(x, y0, rgb)
            self.set(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.set(x0, y, rgb)
            self.set(x1, y, rgb)

    def hatch(self, x0, y0, x1, y1, rgb, step=4):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if (x + y) % step == 0:
                    self.set(x, y, rgb)

    def text(self, x, y, string, rgb=BLACK, size=2):
        for character in string:
            glyph = FONT.get(character, FONT[' '])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == '1':
                        self.fill(x + column * size, y + row * size, x + column * size + size - 1, y + row * size + size - 1, rgb)
            x += 6 * size


def read_points(path):
    points = {'pad': [], 'sram': []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            try:
                if fields[0] in ('core', 'keepout', 'afe'):
                    points[fields[0]] = tuple(float(value) for value in fields[1:5])
                elif fields[0] == 'pad':
                    points['pad'].append((fields[2], tuple(float(value) for value in fields[3:7])))
                elif fields[0] == 'sram':
                    points['sram'].append(tuple(float(value) for value in fields[3:7]))
            except (ValueError, IndexError):
                sys.exit(f'ir_map: {path}:{number}: unparsed line')
    for kind in ('core', 'keepout', 'afe'):
        if kind not in points:
            sys.exit(f'ir_map: {path} has no {kind} line')
    if not points['pad']:
        sys.exit(f'ir_map: {path} has no supply pads')
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('voltages')
    parser.add_argument('png')
    parser.add_argument('--nominal', type=float, required=True, help='rail voltage: the supply for VDD, 0 for VSS')
    parser.add_argument('--supply', type=float, required=True)
    parser.add_argument('--die', type=float, required=True, help='die side in um')
    parser.add_argument('--pixels', type=int, default=440)
    parser.add_argument('--full-scale', type=float, help='drop in percent of the supply at full red, the worst drop if not given')
    parser.add_argument('--points', help='flow/ir_points.tcl output: pads, keep-out, AFE and SRAMs to draw')
    parser.add_argument('--rail', default='', help='title, VDD or VSS')
    args = parser.parse_args()

    # WORST DROP PER PIXEL
    size = args.pixels
    worst = [None] * (size * size)
    rows = 0
    peak_at = None
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            try:
                x, y, volts = float(row['X location']), float(row['Y location']), float(row['Voltage'])
            except (KeyError, TypeError, ValueError):
                sys.exit(f'ir_map: unreadable row {row}')
            column = min(size - 1, max(0, int(x / args.die * size)))
            line = min(size - 1, max(0, int((args.die - y) / args.die * size)))
            drop = 100.0 * abs(volts - args.nominal) / args.supply
            index = line * size + column
            if worst[index] is None or drop > worst[index]:
                worst[index] = drop
            if peak_at is None or drop > peak_at[0]:
                peak_at = (drop, column, line)
            rows += 1
    if rows == 0:
        sys.exit(f'ir_map: no rows in {args.voltages}')

    # ROW GAPS
    # A pixel between rows has no terminal of its own and takes its neighbours' worst.
    for _ in range(2):
        filled = list(worst)
        for index, drop in enumerate(worst):
            if drop is not None:
                continue
            line, column = divmod(index, size)
            near = [worst[other_line * size + other_column]
                    for other_line in range(max(0, line - 1), min(size, line + 2))
                    for other_column in range(max(0, column - 1), min(size, column + 2))]
            near = [value for value in near if value is not None]
            if len(near) >= 3:
                filled[index] = max(near)
        worst = filled

    peak = peak_at[0]
    full_scale = args.full_scale or peak
    top, legend = 24, 140
    canvas = Canvas(size + legend, size + top)
    for index, drop in enumerate(worst):
        canvas.pixels[(index // size + top) * canvas.width + index % size] = BACKGROUND if drop is None else colour(drop / full_scale)

    def at(x, y):
        return min(size - 1, max(0, int(x / args.die * size))), top + min(size - 1, max(0, int((args.die - y) / args.die * size)))

    def frame(box):
        x0, y1 = at(box[0], box[1])
        x1, y0 = at(box[2], box[3])
        return x0, y0, x1, y1

    # FLOORPLAN
    if args.points:
        points = read_points(args.points)
        core, keepout, afe = points['core'], points['keepout'], points['afe']
        canvas.outline(*frame(core), (120, 120, 120))
        canvas.fill(*frame(afe), (90, 90, 90))
        # Keep-out strips: the keep-out less the AFE, west and north of it.
        canvas.hatch(*frame((keepout[0], keepout[1], afe[0], keepout[3])), BLACK)
        canvas.hatch(*frame((afe[0], afe[3], keepout[2], keepout[3])), BLACK)
        canvas.outline(*frame(keepout), BLACK)
        for box in points['sram']:
            canvas.outline(*frame(box), BLACK)
        for net, box in points['pad']:
            x0, y0, x1, y1 = frame(box)
            canvas.fill(x0, y0, x1, y1, WHITE if net == args.rail else (150, 150, 150))
            canvas.outline(x0, y0, x1, y1, BLACK)

    # WORST TERMINAL
    _, column, line = peak_at
    for offset in range(-5, 6):
        canvas.set(column + offset, top + line + offset, BLACK)
        canvas.set(column + offset, top + line - offset, BLACK)

    # TITLE AND SCALE
    canvas.text(6, 5, f'{args.rail} 1x' if args.rail else '1x')
    bar_x, bar_top, bar_bottom = size + 14, top + 20, top + size - 20
    for y in range(bar_top, bar_bottom + 1):
        canvas.fill(bar_x, y, bar_x + 18, y, colour((bar_bottom - y) / (bar_bottom - bar_top)))
    canvas.outline(bar_x, bar_top, bar_x + 18, bar_bottom, BLACK)
    for step in range(5):
        y = round(bar_bottom - step * (bar_bottom - bar_top) / 4)
        canvas.fill(bar_x + 19, y, bar_x + 23, y, BLACK)
        canvas.text(bar_x + 27, y - 7, f'{full_scale * step / 4:.3f}%')
    canvas.text(bar_x - 2, bar_bottom + 8, f'{10 * full_scale * args.supply:.2f}mV', size=1)
    write_png(args.png, canvas.pixels, canvas.width, canvas.height)
    print(f'ir_map: {rows} instances, worst {peak:.3f}% of {args.supply} V, full red at {full_scale:.3f}%, {args.png}')


if __name__ == '__main__':
    main()
