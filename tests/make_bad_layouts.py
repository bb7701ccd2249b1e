#!/usr/bin/env python3
# =============================================================================
# make_bad_layouts.py -- routed lane DEFs broken for the layout check
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

SPARE_CELL = re.compile(r"^    - (spare_(\d{2})_\S+) \S+ [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;\n",
                        re.MULTILINE)
NET_ENTRY = re.compile(r"^    - \S+.*?;\n", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r" ?\( ([^\s()]+) ([A-Za-z_][^\s()]*) \)")


class EditError(Exception):
    pass


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.MULTILINE)
    end = re.search(rf"^END {name}$", text, re.MULTILINE)
    if not start or not end:
        raise EditError(f"no {name} section")
    return start.start(), end.end()


def recount(text, name, removed):
    start, _ = section(text, name)
    header = re.compile(rf"^{name} (\d+) ;$", re.MULTILINE).match(text, start)
    count = int(header.group(1)) - removed
    return text[:start] + f"{name} {count} ;" + text[header.end():]


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

def spare_missing(text):
    """The spare module nearest the die's north-west corner taken out, cells
    and pins. The lane's columns are closer than the reach limit, so a
    missing interior module leaves every cell in reach, and a corner module
    is taken instead. Nets left without pins go too."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not die:
        raise EditError("no DIEAREA")
    left, top = int(die.group(1)), int(die.group(4))

    start, end = section(text, "COMPONENTS")
    places = {}
    for match in SPARE_CELL.finditer(text, start, end):
        places.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))
    if not places:
        raise EditError("no spare cells")
    module = min(places, key=lambda number: min((x - left) + (top - y) for x, y in places[number]))
    prefix = f"spare_{module}_"

    cells = [match for match in SPARE_CELL.finditer(text, start, end)
             if match.group(1).replace("\\", "").startswith(prefix)]
    for match in reversed(cells):
        text = text[:match.start()] + text[match.end():]
    text = recount(text, "COMPONENTS", len(cells))

    start, end = section(text, "NETS")
    body = text[start:end]
    pins = 0
    dropped = 0
    pieces = []
    last = 0
    for match in NET_ENTRY.finditer(body):
        entry = match.group(0)
        head_end = entry.find(" + ")
        head_end = len(entry) if head_end < 0 else head_end
        head = entry[:head_end]
        removed = [pair for pair in CONNECTION.finditer(head)
                   if pair.group(1).replace("\\", "").startswith(prefix)]
        if not removed:
            continue
        pins += len(removed)
        pieces.append(body[last:match.start()])
        remaining = CONNECTION.sub(lambda pair: "" if pair.group(1).replace("\\", "").startswith(prefix)
                                   else pair.group(0), head)
        if CONNECTION.search(remaining):
            pieces.append(remaining + entry[head_end:])
        else:
            dropped += 1
        last = match.end()
    pieces.append(body[last:])
    text = text[:start] + "".join(pieces) + text[end:]
    text = recount(text, "NETS", dropped)
    print(f"spare_missing: spare_{module} taken out, {len(cells)} cells, {pins} pins, {dropped} nets")
    return text


EDITS = {
    "spare_missing": spare_missing,
}


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of a routed lane DEF.")
    parser.add_argument("source", help="routed lane DEF")
    parser.add_argument("directory", help="where the copies go")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.source).read_text()
    except OSError as error:
        print(f"{arguments.source}: {error.strerror}", file=sys.stderr)
        return 1
    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, edit in EDITS.items():
        try:
            changed = edit(text)
        except EditError as error:
            print(f"{name}: {error} in {arguments.source}", file=sys.stderr)
            return 1
        if changed == text:
            print(f"{name}: nothing changed", file=sys.stderr)
            return 1
        (directory / f"{name}.def").write_text(changed)
        print(f"wrote {directory / name}.def")
    return 0


if __name__ == "__main__":
    sys.exit(main())
