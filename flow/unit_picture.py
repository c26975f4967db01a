#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# Each cell goes to the first unit with a matching name prefix, and the rest to the last.
UNITS = [
    ('CIC', '#d62728', ['u_core/u_cic/']),
    ('FIR lanes', '#2ca02c', ['u_core/u_fir/']),
    ('LMS', '#1f5fd6', ['u_core/u_lms/']),
    ('look-ahead', '#ff8c1a', ['u_core/u_lookahead/']),
    ('crossfade', '#9b3fcf', ['u_core/u_crossfade/']),
    ('TDM', '#17becf', ['u_core/u_tdm/']),
    ('SPI and registers', '#e377c2', ['u_core/u_spi/', 'u_core/u_regs/']),
    ('BIST', '#8c564b', ['u_core/u_bist/']),
    ('clocks', '#e8c400', ['u_core/u_clocks/', 'clkbuf', 'clkload', 'clkdelay', 'clk_']),
    ('AFE port', '#111111', ['u_core/u_afe_port/']),
    ('SRAM wrappers', '#7fb3ff', ['u_core/hist', 'u_core/coef/', 'u_core/look']),
    ('repair and other', '#a8a8a8', []),
]
PAD_UNITS = {'pad_spi_': 'SPI and registers', 'pad_tdm_': 'TDM', 'pad_clk': 'clocks'}
SRAMS = ['hist0', 'hist1', 'hist2', 'hist3', 'coef', 'look0', 'look1', 'look2', 'look3']
AFE = 'u_afe'


def read_boxes(path):
    design = {'blockages': [], 'cells': [], 'pads': [], 'macros': {}, 'pins': []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] in ('die', 'core'):
                    design[fields[0]] = db.DBox(*map(float, fields[1:5]))
                elif fields[0] == 'blockage':
                    design['blockages'].append((fields[1], db.DBox(*map(float, fields[2:6]))))
                elif fields[0] == 'cell':
                    design['cells'].append((fields[1], db.DBox(*map(float, fields[3:7]))))
                elif fields[0] == 'pad':
                    design['pads'].append((fields[1], db.DBox(*map(float, fields[3:7]))))
                elif fields[0] == 'macro':
                    design['macros'][fields[1]] = db.DBox(*map(float, fields[3:7]))
                elif fields[0] == 'pin':
                    design['pins'].append(db.DBox(*map(float, fields[2:6])))
                else:
                    raise ValueError(fields[0])
            except (IndexError, ValueError):
                sys.exit(f'unit_picture: FAIL unreadable line {number} of {path}: {line.strip()}')
    for key in ('die', 'core'):
        if key not in design:
            sys.exit(f'unit_picture: FAIL no {key} area in {path}')
    return design


def unit_of(name):
    for unit, _colour, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return UNITS[-1][0]


def colour(text):
    return int(text.lstrip('#'), 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('boxes', help='instance boxes from flow/unit_picture.tcl')
    parser.add_argument('png')
    parser.add_argument('--width', type=int, default=1400, help='image width in pixels')
    parser.add_argument('--caption', default='', help='run and database the picture shows')
    args = parser.parse_args()
    design = read_boxes(args.boxes)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('unit_picture')
    styles = []

    def layer(name, fill, frame=None, pattern=0, width=1):
        styles.append((len(styles) + 1, name, fill, frame or fill, pattern, width))
        return top.shapes(layout.layer(len(styles), 0))

    # BACKGROUND
    pad_layer = layer('pads', '#dcdcdc', '#8c8c8c')
    soft_layer = layer('soft blockages', '#b0b0b0', '#b0b0b0', pattern=9)
    strip_layer = layer('keep-out strips', '#e04040', '#e04040', pattern=5)

    # CELLS BY UNIT
    unit_layers = {unit: layer(unit, fill) for unit, fill, _prefixes in UNITS}
    counts = dict.fromkeys(unit_layers, 0)
    for name, box in design['cells']:
        unit = unit_of(name)
        unit_layers[unit].insert(box)
        counts[unit] += 1
    for name, box in design['pads']:
        unit = next((unit for prefix, unit in PAD_UNITS.items() if name.startswith(prefix)), None)
        (unit_layers[unit] if unit else pad_layer).insert(box)
    missing = [unit for unit in counts if unit != UNITS[-1][0] and counts[unit] == 0]
    if missing:
        sys.exit(f'unit_picture: FAIL no cell of {", ".join(missing)} in {args.boxes}')

    # MACROS AND KEEP-OUT
    # The strips are the hard blockage less the AFE under it.
    macro_layer = layer('macros', '#f2f2f2', '#202020', width=2)
    afe_layer = layer('AFE', '#fbf6d8', '#202020', width=2)
    pin_layer = layer('macro pins', '#202020')
    outline_layer = layer('outlines', '#505050', '#505050', pattern=1)
    text_layer = layer('labels', '#000000', '#000000', pattern=1)
    labels = []
    for sram in SRAMS:
        box = design['macros'].get(f'u_core/{sram}/macro')
        if box is None:
            sys.exit(f'unit_picture: FAIL SRAM u_core/{sram}/macro not in {args.boxes}')
        macro_layer.insert(box)
        labels.append((sram, box.center(), 40.0, 'upright' if box.height() > box.width() else 'across'))
    if AFE not in design['macros']:
        sys.exit(f'unit_picture: FAIL {AFE} not in {args.boxes}')
    afe = design['macros'][AFE]
    afe_layer.insert(afe)
    labels.append(('u_afe (dre_afe)', afe.center(), 56.0, 'across'))
    for box in design['pins']:
        pin_layer.insert(box.enlarged(max(0.0, 3.0 - box.width() / 2), max(0.0, 3.0 - box.height() / 2)))
    hard = [box for kind, box in design['blockages'] if kind == 'hard']
    if not hard:
        sys.exit(f'unit_picture: FAIL no hard placement blockage in {args.boxes}')
    region = db.Region()
    for box in hard:
        region.insert(box.to_itype(layout.dbu))
    region -= db.Region(afe.to_itype(layout.dbu))
    strip_layer.insert(region)
    for kind, box in design['blockages']:
        if kind == 'soft':
            soft_layer.insert(box)
    outline_layer.insert(design['die'])
    outline_layer.insert(design['core'])

    # LEGEND
    die = design['die']
    left = die.right + 120
    size = 60.0
    step = 100.0
    y = die.top - 40
    labels.append(('Placement by unit', db.DPoint(left, y), 44.0, 'left'))
    y -= 90
    entries = [(unit_layers[unit], f'{unit} ({counts[unit]:,})') for unit, _fill, _prefixes in UNITS]
    entries += [
        (macro_layer, 'SRAM macro'),
        (afe_layer, 'AFE macro'),
        (pin_layer, 'macro signal pins'),
        (strip_layer, 'keep-out strips'),
        (soft_layer, 'soft placement blockage'),
        (pad_layer, 'other pad cells'),
    ]
    for shapes, text in entries:
        y -= step
        shapes.insert(db.DBox(left, y - size / 2, left + size, y + size / 2))
        labels.append((text, db.DPoint(left + size + 30, y), 34.0, 'left'))
    y -= 1.5 * step
    labels.append(('signal pads in their unit colour', db.DPoint(left, y), 28.0, 'left'))
    if args.caption:
        labels.append((args.caption, db.DPoint(die.left, die.bottom - 70), 30.0, 'left'))

    for text, point, height, placing in labels:
        rotation = db.DTrans.R90 if placing == 'upright' else db.DTrans.R0
        shape = db.DText(text, db.DTrans(rotation, point.to_v()), height, 2)
        shape.halign = db.HAlign.HAlignLeft if placing == 'left' else db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
        text_layer.insert(shape)

    # RENDER
    view = lay.LayoutView()
    for key, value in [('background-color', '#ffffff'), ('grid-visible', 'false'), ('text-font', '2'),
                       ('apply-text-trans', 'true'), ('text-lazy-rendering', 'false')]:
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, name, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f'{index}/0@1'
        properties.name = name
        properties.fill_color = colour(fill)
        properties.frame_color = colour(frame)
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(die.left - 40, die.bottom - 130, left + 820, die.top + 40)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png, args.width, height, 0, 2, 0, area, False)
    total = sum(counts.values())
    print(f'unit_picture: {total} cells, {counts[UNITS[-1][0]]} repair and other, {len(SRAMS)} SRAMs and {AFE}, {args.png}')


if __name__ == '__main__':
    main()
