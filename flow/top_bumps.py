#!/usr/bin/env python3
# ============================================================================
# top_bumps.py -- bump feed points of the top's grid for sign-off
# ============================================================================

"""Writes the [power] sources of signoff/vdiv_top.toml.

Bumps stand in a checkerboard of VDD and VSS at a 50 um pitch, the first
25 um from the south-west corner of the die, as far as a whole pad fits. Each
bump feeds its net at the points of that net's M9 straps under a 20 um pad,
in five rows 4 um apart across the pad.

    python3 flow/top_bumps.py DEF TOML
"""

import re
import sys

PITCH = 50.0
FIRST = 25.0
PAD = 20.0
ROWS_ACROSS_PAD = (-8.0, -4.0, 0.0, 4.0, 8.0)
LAYER = "M9"

BEGIN = "# Bumps, written by flow/top_bumps.py from the die size and the M9 straps"
END = "# End of bumps"


def read_def(path):
    """Die size in um and the vertical M9 straps of each supply net."""
    units = 1000.0
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                head = re.match(r"\s*-\s+(\S+)", line)
                if head:
                    net = head.group(1)
                    continue
                stripe = re.search(r"\b%s\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                   r"\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)" % LAYER, line)
                if stripe and net in straps:
                    width, x0, y0, x1, y1 = (float(value) / units for value in stripe.groups())
                    if x0 == x1:
                        straps[net].append((x0, min(y0, y1), max(y0, y1), width))
    if die is None:
        raise SystemExit("top_bumps: no DIEAREA in " + path)
    for name, found in straps.items():
        if not found:
            raise SystemExit("top_bumps: no %s straps of %s in %s" % (LAYER, name, path))
    return die, straps


def bumps(die):
    """Bump centres and nets, VDD where the column and row numbers add up even."""
    width, height = die
    placed = []
    row = 0
    y = FIRST
    while y + PAD / 2 <= height:
        column = 0
        x = FIRST
        while x + PAD / 2 <= width:
            placed.append((x, y, "VDD" if (row + column) % 2 == 0 else "VSS"))
            column += 1
            x += PITCH
        row += 1
        y += PITCH
    return placed


def feed_points(placed, straps):
    points = {"VDD": [], "VSS": []}
    for x, y, net in placed:
        under = [strap for strap in straps[net] if abs(strap[0] - x) + strap[3] / 2 <= PAD / 2]
        if not under:
            raise SystemExit("top_bumps: no %s strap of %s under the pad at %.1f, %.1f" % (LAYER, net, x, y))
        for strap_x, low, high, _ in under:
            for offset in ROWS_ACROSS_PAD:
                if low <= y + offset <= high:
                    points[net].append((strap_x, y + offset))
    return points


def table(points, die, count):
    lines = [BEGIN,
             "# (%d bumps on a die of %.3f x %.3f um). Run it again when either changes." % (count, *die),
             "[power]"]
    for net in ("VDD", "VSS"):
        lines.append("sources.%s = [" % net)
        lines += ['    ["%s", %.3f, %.3f],' % (LAYER, x, y) for x, y in points[net]]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    def_path, toml_path = sys.argv[1:]
    die, straps = read_def(def_path)
    placed = bumps(die)
    points = feed_points(placed, straps)
    block = table(points, die, len(placed))

    with open(toml_path) as handle:
        text = handle.read()
    if BEGIN in text:
        start = text.index(BEGIN)
        stop = text.index(END, start) + len(END) + 1
        text = text[:start] + block + text[stop:]
    else:
        text = text.rstrip("\n") + "\n\n" + block
    with open(toml_path, "w") as handle:
        handle.write(text)
    print("top_bumps: %d bumps, %d VDD and %d VSS points" % (len(placed), len(points["VDD"]), len(points["VSS"])))


if __name__ == "__main__":
    main()
