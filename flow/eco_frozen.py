#!/usr/bin/env python3
# =============================================================================
# eco_frozen.py -- frozen exceptions of the ECO's sign-off configuration
# =============================================================================

"""Writes the except list of [frozen] in signoff/vdiv_top_eco.toml from the
ECO's insertion report: the gates of the replaced cones, which the ECO
removes, and the new flops, which join the clock tree."""

import re
import sys

BEGIN = "# Exceptions, written by flow/eco_frozen.py from the ECO's insertion report"
END = "# End of the exceptions"


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_frozen.py INSERT_REPORT TOML")
    report_path, toml_path = sys.argv[1:]
    removed, sinks = [], []
    for line in open(report_path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "removed":
            removed.append(plain(fields[1]))
        elif len(fields) >= 2 and fields[0] == "sink":
            sinks.append(plain(fields[1]))
    if not removed or not sinks:
        sys.exit(f"eco_frozen: {report_path} lists {len(removed)} removed gates and {len(sinks)} sinks")

    lines = [BEGIN,
             f"# ({len(removed)} gates removed, {len(sinks)} clock sinks added). Run it again when the",
             "# insertion changes.",
             "except = ["]
    lines.append("    # Gates of the old cones of the read data register and the IDCODE")
    lines.append("    # version bit, which the new cones replace")
    lines += [f'    "{name}",' for name in sorted(removed)]
    lines.append("    # The stall flop and the counter, new registers on leaf clock nets")
    lines += [f'    "{name}",' for name in sorted(sinks)]
    lines.append("]")
    lines.append(END)
    block = "\n".join(lines) + "\n"

    text = open(toml_path).read()
    if BEGIN in text:
        start = text.index(BEGIN)
        end = text.index(END, start) + len(END) + 1
        text = text[:start] + block + text[end:]
    else:
        anchor = re.search(r"^\[frozen\]\n(?:[^\[\n].*\n)*", text, flags=re.M)
        if not anchor:
            sys.exit(f"eco_frozen: no [frozen] table in {toml_path}")
        text = text[:anchor.end()] + block + text[anchor.end():]
    open(toml_path, "w").write(text)
    print(f"eco_frozen: {len(removed)} removed gates and {len(sinks)} sinks written to {toml_path}")


if __name__ == "__main__":
    main()
