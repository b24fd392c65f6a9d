"""Small layouts for the GDS antenna check (make gds_antennas_fault).

Usage: python antenna_cases.py OUT.gds CASE[,CASE...]

Each case is a cell of its own under the top cell amr. Every case has one gate (0.13 x 0.5 um of
GatPoly over Activ, 0.065 um2) whose poly is joined by Cont, Metal1, Via1, Metal2 and Via2 to a
plate of 30 um2 on Metal3, a ratio of about 460 against the kit's 200:
  bare       no diode: the check must report Metal3 and the layers above it
  high_join  an n+ diode that only Metal4 joins to the plate: the plate is etched while the diode is
             not yet on the net, so the check must still report Metal3 (the kit's own antenna deck,
             which counts a diode however high it is joined, does not)
  protected  the same diode joined on Metal1: the check must report nothing
"""
import sys

import klayout.db as db

LAYERS = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "m1": (8, 0), "v1": (19, 0), "m2": (10, 0),
          "v2": (29, 0), "m3": (30, 0), "v3": (49, 0), "m4": (50, 0)}


def main(out, cases):
    layout = db.Layout()
    layout.dbu = 0.005
    layers = {name: layout.layer(*pair) for name, pair in LAYERS.items()}
    top = layout.create_cell("amr")

    def box(cell, layer, x1, y1, x2, y2):
        cell.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))

    def gate_stack(cell):
        box(cell, "activ", 0, 0, 1.0, 0.5)
        box(cell, "poly", 0.4, -0.5, 0.53, 1.2)
        box(cell, "poly", 0.3, 1.2, 0.7, 1.6)
        box(cell, "cont", 0.42, 1.32, 0.58, 1.48)
        box(cell, "m1", 0.3, 1.25, 0.7, 1.55)
        box(cell, "v1", 0.4, 1.31, 0.59, 1.5)
        box(cell, "m2", 0.3, 1.25, 0.7, 1.6)
        box(cell, "v2", 0.4, 1.31, 0.59, 1.5)
        box(cell, "m3", 0.3, 1.25, 10.3, 4.25)

    def diode(cell, x, y):
        box(cell, "activ", x, y, x + 1.0, y + 1.0)
        box(cell, "cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
        box(cell, "m1", x + 0.3, y + 0.3, x + 0.7, y + 0.7)

    for index, name in enumerate(cases):
        cell = layout.create_cell(name)
        gate_stack(cell)
        if name == "protected":
            diode(cell, 2.0, 0.0)
            box(cell, "m1", 0.3, 0.3, 2.7, 1.55)
        elif name == "high_join":
            diode(cell, 15.0, 0.0)
            box(cell, "v1", 15.4, 0.31, 15.59, 0.5)
            box(cell, "m2", 15.3, 0.25, 15.7, 0.7)
            box(cell, "v2", 15.4, 0.31, 15.59, 0.5)
            box(cell, "m3", 15.3, 0.25, 15.7, 0.7)
            box(cell, "v3", 15.4, 0.31, 15.59, 0.5)
            box(cell, "v3", 10.0, 2.0, 10.19, 2.19)
            box(cell, "m4", 9.9, 0.25, 15.7, 2.3)
        elif name != "bare":
            raise SystemExit(f"antenna_cases: unknown case {name}")
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(0, int(index * 20 / layout.dbu)))))
    layout.write(out)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2].split(","))
