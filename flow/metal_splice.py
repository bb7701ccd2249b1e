#!/usr/bin/env python3
# ============================================================================
# metal_splice.py -- routed changed nets into the changed DEF
# ============================================================================

"""Takes each changed net's entry from the routing session's DEF, where the
changed nets are the only routed signal nets, and puts it in place of the unrouted entry in
the changed DEF. Every other line of the changed DEF stays as it is.

    python3 flow/metal_splice.py CHANGED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF
"""

import re
import sys


def net_entries(lines):
    """Entries of the NETS section by name, as (first, last) line indices."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    changed_path, routed_path, list_path, output_path = sys.argv[1:]
    changed = open(changed_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    names = [name.strip() for name in open(list_path) if name.strip()]

    changed_entries = net_entries(changed)
    routed_entries = {name: (first, last) for name, (first, last) in net_entries(routed).items()
                      if any("ROUTED" in line for line in routed[first:last + 1])}
    if sorted(routed_entries) != sorted(names):
        sys.exit(f"metal_splice: {routed_path} routes {len(routed_entries)} nets, "
                 f"not the {len(names)} changed nets")

    replacements = {}
    for name in names:
        if name not in changed_entries:
            sys.exit(f"metal_splice: net {name} is missing from {changed_path}")
        first, last = changed_entries[name]
        old = "\n".join(changed[first:last + 1])
        begin, end = routed_entries[name]
        new = "\n".join(routed[begin:end + 1])
        if pins(old) != pins(new):
            sys.exit(f"metal_splice: net {name} has other pins in the routed DEF")
        if "ROUTED" not in new:
            sys.exit(f"metal_splice: net {name} is not routed in {routed_path}")
        if "ROUTED" in old:
            sys.exit(f"metal_splice: net {name} still has wiring in {changed_path}")
        replacements[first] = (last, routed[begin:end + 1])

    output = []
    index = 0
    while index < len(changed):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(changed[index])
            index += 1
    with open(output_path, "w") as handle:
        handle.write("\n".join(output))
    print(f"metal_splice: {len(replacements)} routed nets spliced into {output_path}")


if __name__ == "__main__":
    main()
