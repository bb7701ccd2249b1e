#!/usr/bin/env python3
# ============================================================================
# plant_gds.py -- changes planted in a copy of a GDS
# ============================================================================

"""Writes a copy of a GDS with the changes of a plant file, for the mask
comparison's reject cases. A line adds a box to the top cell
(add LAYER/DATATYPE X1 Y1 X2 Y2) or moves the instance of a cell nearest the
top cell's origin (move CELL DX DY), in um.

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
        if fields[0] == "add" and len(fields) == 6 and "/" in fields[1]:
            layer, datatype = (int(value) for value in fields[1].split("/"))
            x1, y1, x2, y2 = (float(value) for value in fields[2:])
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
        elif fields[0] == "move" and len(fields) == 4:
            cell = layout.cell(fields[1])
            if cell is None:
                sys.exit(f"plant_gds: {plant_path}:{number}: no cell {fields[1]}")
            instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
            if not instances:
                sys.exit(f"plant_gds: {plant_path}:{number}: the top cell holds no {fields[1]}")
            instance = min(instances, key=lambda item: (abs(item.dcplx_trans.disp.x) + abs(item.dcplx_trans.disp.y)))
            instance.transform(db.DTrans(float(fields[2]), float(fields[3])))
        else:
            sys.exit(f"plant_gds: {plant_path}:{number}: unreadable line")
        planted += 1
    if planted == 0:
        sys.exit(f"plant_gds: no change in {plant_path}")
    layout.write(output)
    print(f"plant_gds: {planted} changes planted in {output}")


if __name__ == "__main__":
    main()
