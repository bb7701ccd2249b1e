#!/usr/bin/env python3
# ============================================================================
# plant_gds.py -- shapes planted in a copy of a GDS
# ============================================================================

"""Writes a copy of a GDS with the shapes of a plant file added to its top
cell, for the mask comparison's reject case.

    plant_gds.py GDS PLANT_FILE OUTPUT_GDS
"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, plant_path, output = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    planted = 0
    for number, line in enumerate(open(plant_path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "add" or len(fields) != 6 or "/" not in fields[1]:
            sys.exit(f"plant_gds: {plant_path}:{number}: unreadable line")
        layer, datatype = (int(value) for value in fields[1].split("/"))
        x1, y1, x2, y2 = (float(value) for value in fields[2:])
        index = layout.layer(layer, datatype)
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))
        planted += 1
    if planted == 0:
        sys.exit(f"plant_gds: no shape in {plant_path}")
    layout.write(output)
    print(f"plant_gds: {planted} shapes planted in {output}")


if __name__ == "__main__":
    main()
