#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
PROJECT = os.path.dirname(HERE)
GENERATOR = "views/make_afe_gds.py"
DBU = 0.001

# GDS LAYERS
# Purposes follow the kit's LEF/DEF stream map: pin 2, text 25, filler 22, and 4 for
# LEF obstructions (the map's LEFOBS). Neither the DRC decks nor the extraction read
# purpose 4, so the obstructions mark the reserved area without drawing any metal
# that the top's wires or pins could short to. Pins are drawn on purpose 0 as well,
# since the deck wants drawn metal under every pin shape (Pin.f).
METAL_LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
DRAWING = 0
PIN = 2
TEXT = 25
OBSTRUCTION = 4
FILLER = 22
BOUNDARY = (189, 4)  # prBoundary.boundary, as in the kit's cells
ACTIV = 1
GATPOLY = 5

# FILL
# Tiles stay 6 um inside the outline. On each layer they also keep clear of the pins
# and of every gap in the obstructions, where the top may draw its own wires and
# straps: 1 um on Metal1 to Metal5, and 5 um on TopMetal1 and TopMetal2 (the space of
# wide TopMetal2 lines).
FILL_MARGIN = 6.0
FILL_SPACE = {"Metal1": 1.0, "Metal2": 1.0, "Metal3": 1.0, "Metal4": 1.0, "Metal5": 1.0,
              "TopMetal1": 5.0, "TopMetal2": 5.0}

# Metal tiles of 4.4 um on a 5.4 um pitch cover 64% of the block on Metal1 to Metal5
# (limits 35 to 60% global, 25 to 75% in any 800 um window), which makes up for the
# thinner fill between the top's wires. TopMetal tiles respect the 5 um minimum width
# and 3 um space of TopMetal filler.
METAL_TILE = 4.4
METAL_PITCH = 5.4
TOPMETAL_TILE = 10.0
TOPMETAL_PITCH = 14.0

# Rows of 4.5 um Activ squares (55%) alternate with 2.2 um GatPoly strips (30%). The
# strips join from cell to cell and keep 0.3 um from the squares, so no gate is drawn.
FEOL_PITCH_X = 5.0
FEOL_PITCH_Y = 7.3
ACTIV_BOXES = [(0.0, 0.0, 4.5, 4.5)]
GATPOLY_BOXES = [(0.0, 4.8, 5.0, 7.0)]


def read_lef(path):
    macro = {"pins": [], "obstructions": []}
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words or words[0] == "#":
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise SystemExit(f"{path}: only ORIGIN 0 0 is handled")
            elif key == "SIZE" and section is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section = "pin"
                pin = {"name": words[1], "direction": "INOUT", "shapes": []}
                macro["pins"].append(pin)
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
                if layer not in METAL_LAYERS:
                    raise SystemExit(f"{path}: layer {layer} has no GDS layer here")
            elif key == "RECT" and section in ("pin", "obs"):
                box = tuple(float(word) for word in words[1:5])
                target = pin["shapes"] if section == "pin" else macro["obstructions"]
                target.append((layer, box))
            elif key == "END" and len(words) > 1:
                if section == "pin" and words[1] == pin["name"]:
                    section = None
                elif words[1] == macro.get("name"):
                    section = None
            elif key == "END" and section == "obs":
                section = None
            elif key in ("POLYGON", "VIA"):
                raise SystemExit(f"{path}: {key} is not handled")
    if "name" not in macro or "size" not in macro or not macro["pins"]:
        raise SystemExit(f"{path}: no macro with size and pins")
    return macro


def box(layout, x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for (layer, datatype), (x1, y1, x2, y2) in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(box(layout, x1, y1, x2, y2))
    return cell


def fill(layout, top, region, name, shapes, pitch_x, pitch_y):
    tile = fill_cell(layout, name, shapes)
    footprint = box(layout, 0, 0, pitch_x, pitch_y)
    top.fill_region(region, tile.cell_index(), footprint, footprint.p1)
    top.flatten(True)


def write_gds(macro, path):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell(macro["name"])
    width, height = macro["size"]

    # OUTLINE
    top.shapes(layout.layer(*BOUNDARY)).insert(box(layout, 0, 0, width, height))

    # PINS
    for pin in macro["pins"]:
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            number = METAL_LAYERS[layer]
            for purpose in (DRAWING, PIN):
                top.shapes(layout.layer(number, purpose)).insert(box(layout, x1, y1, x2, y2))
            centre = db.Trans(round((x1 + x2) / 2 / DBU), round((y1 + y2) / 2 / DBU))
            top.shapes(layout.layer(number, TEXT)).insert(db.Text(pin["name"], centre))

    # OBSTRUCTIONS
    for layer, (x1, y1, x2, y2) in macro["obstructions"]:
        top.shapes(layout.layer(METAL_LAYERS[layer], OBSTRUCTION)).insert(box(layout, x1, y1, x2, y2))

    # FILL
    outline = db.Region(box(layout, 0, 0, width, height))
    inside = outline.sized(-round(FILL_MARGIN / DBU))
    for layer, number in METAL_LAYERS.items():
        reserved = db.Region()
        for obstruction_layer, shape in macro["obstructions"]:
            if obstruction_layer == layer:
                reserved.insert(box(layout, *shape))
        open_to_top = outline - reserved
        for pin in macro["pins"]:
            for pin_layer, shape in pin["shapes"]:
                if pin_layer == layer:
                    open_to_top.insert(box(layout, *shape))
        region = inside - open_to_top.sized(round(FILL_SPACE[layer] / DBU))
        if layer.startswith("Top"):
            tile_size, pitch = TOPMETAL_TILE, TOPMETAL_PITCH
        else:
            tile_size, pitch = METAL_TILE, METAL_PITCH
        offset = (pitch - tile_size) / 2
        tile = (offset, offset, offset + tile_size, offset + tile_size)
        fill(layout, top, region, f"fill_{layer}", [((number, FILLER), tile)], pitch, pitch)
    fill(layout, top, inside, "fill_feol",
         [((ACTIV, FILLER), shape) for shape in ACTIV_BOXES]
         + [((GATPOLY, FILLER), shape) for shape in GATPOLY_BOXES],
         FEOL_PITCH_X, FEOL_PITCH_Y)

    os.makedirs(os.path.dirname(path), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(path, options)
    return layout, top


def write_cdl(macro, path):
    names = [pin["name"] for pin in macro["pins"]]
    lines = [f"* Written by {GENERATOR} from the LEF of {macro['name']}; pins only, no devices.",
             f".SUBCKT {macro['name']}"]
    for start in range(0, len(names), 8):
        lines.append("+ " + " ".join(names[start:start + 8]))
    lines.append(f".ENDS {macro['name']}")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as cdl:
        cdl.write("\n".join(lines) + "\n")


def report(layout, top, macro):
    area = macro["size"][0] * macro["size"][1]
    for name, layer in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + list(METAL_LAYERS.items()):
        index = layout.find_layer(layer, FILLER)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        print(f"{name:10s} fill {100.0 * region.area() * DBU * DBU / area:5.1f} %")


def main():
    parser = argparse.ArgumentParser(description="GDS abstract and netlist of dre_afe")
    parser.add_argument("--lef", default=os.path.join(HERE, "dre_afe.lef"))
    parser.add_argument("--gds", default=os.path.join(PROJECT, "build", "views", "dre_afe.gds"))
    parser.add_argument("--cdl", default=os.path.join(PROJECT, "build", "views", "dre_afe.cdl"))
    args = parser.parse_args()

    macro = read_lef(args.lef)
    layout, top = write_gds(macro, args.gds)
    write_cdl(macro, args.cdl)
    print(f"{macro['name']}: {len(macro['pins'])} pins, {len(macro['obstructions'])} obstructions")
    report(layout, top, macro)


if __name__ == "__main__":
    main()
