# ============================================================================
# picture_marks.py -- marked cells drawn on a layout picture
# ============================================================================

# Run by KLayout with -rd picture_file, -rd marks_file, whose lines hold a
# pixel column, a pixel row and a cell name, -rd colour as #rrggbb, and
# -rd size, the width of a mark in pixels.

import pya

picture = pya.QImage(picture_file)
if picture.isNull():
    raise RuntimeError("cannot read " + picture_file)
picture = picture.convertToFormat(pya.QImage.Format_RGB32)

marks = []
for line in open(marks_file):
    fields = line.split()
    if len(fields) >= 2:
        marks.append((float(fields[0]), float(fields[1])))
if not marks:
    raise RuntimeError("no marks in " + marks_file)

# Each marked cell is a square, 3 pixels wide unless -rd size says
# otherwise, drawn over the layout.
mark = pya.QColor(colour).rgb
half = int(globals().get("size", "3")) // 2
for x, y in marks:
    for column in range(int(x) - half, int(x) + half + 1):
        for row in range(int(y) - half, int(y) + half + 1):
            if 0 <= column < picture.width() and 0 <= row < picture.height():
                picture.setPixel(column, row, mark)

if not picture.save(picture_file):
    raise RuntimeError("cannot write " + picture_file)
print("picture_marks: %d cells marked in %s" % (len(marks), picture_file))
