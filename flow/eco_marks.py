# ============================================================================
# eco_marks.py -- new cells marked on the ECO top picture
# ============================================================================

# Run by KLayout with -rd picture_file and -rd marks_file, whose lines hold a
# pixel column, a pixel row and a cell name.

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

# Each new cell is a red square of 3 pixels, drawn over the layout.
red = pya.QColor(255, 40, 40).rgb
for x, y in marks:
    for column in range(int(x) - 1, int(x) + 2):
        for row in range(int(y) - 1, int(y) + 2):
            if 0 <= column < picture.width() and 0 <= row < picture.height():
                picture.setPixel(column, row, red)

if not picture.save(picture_file):
    raise RuntimeError("cannot write " + picture_file)
print("eco_marks: %d cells marked in %s" % (len(marks), picture_file))
