"""Copy of a final GDS whose antenna diodes have no diffusion (make gds_antennas_no_diodes).

Usage: python antenna_strip.py IN.gds OUT.gds

Clears the Activ shapes (1/0) of the cell sg13g2_antennanp, so that every antenna diode of the
layout, the flow's SRAM input diodes and repair_antennas' alike, protects nothing. The strict deck
must then report the nets that need them.
"""
import sys

import klayout.db as db


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell("sg13g2_antennanp")
    if cell is None:
        raise SystemExit("antenna_strip: no cell sg13g2_antennanp in the layout")
    activ = layout.find_layer(1, 0)
    if activ is None or cell.shapes(activ).is_empty():
        raise SystemExit("antenna_strip: sg13g2_antennanp has no Activ shapes")
    count = cell.shapes(activ).size()
    cell.shapes(activ).clear()
    layout.write(target)
    print(f"antenna_strip: {count} Activ shapes cleared in sg13g2_antennanp")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
