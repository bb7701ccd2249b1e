#!/usr/bin/env python3
# =============================================================================
# make_bad_floorplans.py -- lane and top DEFs broken for the floorplan check
# =============================================================================

import argparse
import re
import sys
from pathlib import Path


class EditError(Exception):
    pass


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.MULTILINE)
    end = re.search(rf"^END {name}$", text, re.MULTILINE)
    if not start or not end:
        raise EditError(f"no {name} section")
    return start.start(), end.end()


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

def pin_east(text):
    """First signal pin moved to the middle of the east edge."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    if not die:
        raise EditError("no DIEAREA")
    right, top = int(die.group(3)), int(die.group(4))
    start, end = section(text, "PINS")
    pattern = re.compile(r"^    - (\S+) \+ NET [^;]*?\+ USE SIGNAL[^;]*?\+ LAYER \S+ \( -?\d+ -?\d+ \) "
                         r"\( (-?\d+) -?\d+ \)[^;]*?\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;",
                         re.MULTILINE | re.DOTALL)
    match = pattern.search(text, start, end)
    if not match:
        raise EditError("no placed signal pin")
    statement = match.group(0)
    location = f"+ {match.group(3)} ( {right - int(match.group(2))} {top // 2} ) N ;"
    statement = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;$", location, statement)
    return text[:match.start()] + statement + text[match.end():]


def bank_unmirrored(text):
    """Result bank turned back to N, so that its pins face west."""
    pattern = re.compile(r"^(    - \S*result\S* fakeregfile_128x64 [^;]*?\+ (?:PLACED|FIXED) "
                         r"\( -?\d+ -?\d+ \) )(\w+) ;", re.MULTILINE)
    match = pattern.search(text)
    if not match or match.group(2) == "N":
        raise EditError("no mirrored result bank")
    return text[:match.start()] + match.group(1) + "N ;" + text[match.end():]


def no_m6_band(text):
    """M6 routing blockages taken out."""
    start, end = section(text, "BLOCKAGES")
    lines = text[start:end].splitlines()
    kept = [line for line in lines[1:-1] if not re.match(r"^\s*- LAYER M6\b", line)]
    if len(kept) == len(lines) - 2:
        raise EditError("no M6 blockage")
    body = "" if not kept else "\n".join([f"BLOCKAGES {len(kept)} ;"] + kept + ["END BLOCKAGES"])
    return text[:start] + body + text[end:]


def flop_unscanned(text):
    """One scan flop turned back into its plain flop."""
    pattern = re.compile(r"^(    - \S+ )SDF([HL])(x\d+)_(ASAP7_\w+) ", re.MULTILINE)
    match = pattern.search(text)
    if not match:
        raise EditError("no scan flop")
    plain = f"{match.group(1)}DFF{match.group(2)}QN{match.group(3)}_{match.group(4)} "
    return text[:match.start()] + plain + text[match.end():]


def m7_wire(text):
    """A signal wire on M6 in the band that climbs to M7."""
    start, end = section(text, "NETS")
    match = re.compile(r"^    - \S+ \( [^;]*?\)( \+ USE SIGNAL ;)$", re.MULTILINE).search(text, start, end)
    if not match:
        raise EditError("no signal net")
    route = " + ROUTED M6 ( 20000 100016 ) ( 30000 * ) VIA67 ( * 110000 )"
    return text[:match.start(1)] + route + text[match.start(1):]


def truncated(text):
    """File cut off in the middle of COMPONENTS."""
    start, end = section(text, "COMPONENTS")
    middle = text.index("\n", (start + end) // 2) + 1
    return text[:middle]


def operand_pin_shifted(text):
    """The top's first buffered operand pin moved east by ten tracks of 48
    nm, off the lane pin that its input buffer feeds."""
    start, end = section(text, "PINS")
    pattern = re.compile(r"^    - (opnd_\w+\[\d+\]) \+ NET [^;]*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                         re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(text, start, end):
        net = re.search(rf"^    - {re.escape(match.group(1))} \( PIN \S+ \) \( (input\d+) A \)",
                        text, re.MULTILINE)
        if not net:
            continue
        moved = f"+ {match.group(2)} ( {int(match.group(3)) + 480} {match.group(4)} ) {match.group(5)} ;"
        return text[:match.start(2) - 2] + moved + text[match.end():]
    raise EditError("no operand pin behind an input buffer")


def hold_cells_early(text):
    """1,500 buffers more at placement, as hold cells put in before the
    tree would be."""
    start, end = section(text, "COMPONENTS")
    header = re.match(r"COMPONENTS (\d+) ;", text[start:end])
    line = re.search(r"^    - \S+ (BUFx2_ASAP7_75t_L) (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;$",
                     text[start:end], re.MULTILINE)
    if not header or not line:
        raise EditError("no placed BUFx2 in the COMPONENTS section")
    added = "".join(f"    - early_hold{index} {line.group(1)} + PLACED ( {line.group(2)} {line.group(3)} ) {line.group(4)} ;\n"
                    for index in range(1500))
    count = int(header.group(1)) + 1500
    body_end = text.rindex("\nEND COMPONENTS", start, end) + 1
    return (text[:start] + f"COMPONENTS {count} ;" + text[start + header.end():body_end] + added +
            text[body_end:])


EDITS = {
    "pin_east":        pin_east,
    "bank_unmirrored": bank_unmirrored,
    "no_m6_band":      no_m6_band,
    "flop_unscanned":  flop_unscanned,
    "m7_wire":         m7_wire,
    "truncated":       truncated,
}

# Edits of a placed top DEF, written with --top
TOP_EDITS = {
    "operand_pin_shifted": operand_pin_shifted,
    "hold_cells_early":    hold_cells_early,
}


def main():
    parser = argparse.ArgumentParser(description="Write broken copies of a placed lane or top DEF.")
    parser.add_argument("source", help="placed lane DEF, or top DEF with --top")
    parser.add_argument("directory", help="where the copies go")
    parser.add_argument("--top", action="store_true", help="the source is the top's DEF")
    arguments = parser.parse_args()
    edits = TOP_EDITS if arguments.top else EDITS

    text = Path(arguments.source).read_text()
    directory = Path(arguments.directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, edit in edits.items():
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
