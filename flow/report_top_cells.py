#!/usr/bin/env python3
# =============================================================================
# report_top_cells.py -- top's instances by class and SLVT count
# =============================================================================

import argparse
import collections
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))

from check_layout import (FILL_CELL, KIT_LEFS, LANE_NAME, SLVT_CELL, CheckError, Library, Netlist,
                          instance_class)

CLASS_ORDER = ["logic", "hold", "clock", "clock gates", "latches", "spares", "taps"]


def main():
    parser = argparse.ArgumentParser(description="The top's own instances by class, and its SLVT cells.")
    parser.add_argument("--top", required=True, help="routed top DEF")
    parser.add_argument("--lane-lef", required=True, help="lane abstract that the top was built with")
    parser.add_argument("--platform",
                        default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    # Layout
    try:
        library = Library()
        for name in KIT_LEFS:
            library.read(Path(arguments.platform) / name)
        library.read(arguments.lane_lef)
        top = Netlist(arguments.top, library)
    except CheckError as error:
        print(f"report_top_cells.py: {error}", file=sys.stderr)
        return 1

    # Classes, lanes and fill left out
    lanes = {component["master"] for name, component in top.components.items() if LANE_NAME.match(name)}
    if not lanes:
        print(f"report_top_cells.py: {arguments.top} places no lane", file=sys.stderr)
        return 1
    classes = collections.Counter()
    slvt = collections.Counter()
    for name, component in top.components.items():
        master = component["master"]
        if master in lanes or FILL_CELL.match(master):
            continue
        kind = instance_class(top, name, component)
        classes[kind] += 1
        slvt[kind] += bool(SLVT_CELL.search(master))
    unknown = sorted(set(classes) - set(CLASS_ORDER))
    if unknown:
        print(f"report_top_cells.py: classes outside the table: {', '.join(unknown)}", file=sys.stderr)
        return 1

    # Report
    cells = sum(classes.values()) - classes["taps"]
    slvt_cells = sum(slvt.values())
    print(f"report_top_cells.py: instances of {arguments.top}")
    print(f"{'SLVT cells':<24}{slvt_cells:>8,} of {cells:,} cells ({100.0 * slvt_cells / cells:.1f} %),"
          f" lanes, taps, fillers and decaps left out")
    print()
    print("Instances as placed by class, lanes, fillers and decaps left out")
    print(f"{'class':<16}{'instances':>10}{'SLVT':>8}")
    for kind in CLASS_ORDER:
        print(f"{kind:<16}{classes[kind]:>10,}{slvt[kind]:>8,}")
    print(f"{'all':<16}{sum(classes.values()):>10,}{slvt_cells:>8,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
