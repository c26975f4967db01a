import argparse

import klayout.db as db

# Layer and datatype of the kit's drawing layers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
TOPMETAL2 = (134, 0)


def draw(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


# A 0.4 um2 gate under a 100 um2 Metal1 plate (ratio 250) whose diode reaches the plate
# only through Metal2.
def antenna_late_diode(layout, cell):
    draw(layout, cell, ACTIV, 0.0, 0.0, 2.0, 2.0)
    draw(layout, cell, GATPOLY, 0.9, -0.5, 1.1, 3.0)
    draw(layout, cell, GATPOLY, 0.7, 2.4, 1.3, 3.0)
    draw(layout, cell, CONT, 0.92, 2.62, 1.08, 2.78)
    draw(layout, cell, METAL1, 0.6, 2.5, 100.6, 3.5)

    draw(layout, cell, ACTIV, 10.0, 10.0, 11.5, 11.5)
    draw(layout, cell, CONT, 10.67, 10.67, 10.83, 10.83)
    draw(layout, cell, METAL1, 10.5, 10.5, 11.1, 11.1)
    draw(layout, cell, VIA1, 10.7, 10.7, 10.9, 10.9)
    draw(layout, cell, METAL2, 10.5, 2.8, 11.1, 11.1)
    draw(layout, cell, VIA1, 10.7, 3.0, 10.9, 3.2)


# A 3 um TopMetal2 line 4 um beside a 10 um one over 80 um. The kit's deck does not
# report two wide lines that close, since each shields the other's edge.
def topmetal2_space(layout, cell):
    draw(layout, cell, TOPMETAL2, 0.0, 0.0, 3.0, 80.0)
    draw(layout, cell, TOPMETAL2, 7.0, 0.0, 17.0, 80.0)


CASES = {'antenna_late_diode': antenna_late_diode, 'topmetal2_space': topmetal2_space}


def main():
    parser = argparse.ArgumentParser(description='Writes a planted layout fault as GDS.')
    parser.add_argument('--case', required=True, choices=sorted(CASES))
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(args.case)
    CASES[args.case](layout, cell)
    layout.write(args.output)


if __name__ == '__main__':
    main()
