#!/usr/bin/env python3
# ============================================================================
# compare_hold.py -- top hold slack, ECO against flat, by class
# ============================================================================

import argparse
import math
import re
import statistics
import sys
from collections import namedtuple
from pathlib import Path

CLASSES = {
    "scan_inside": "scan links inside one clock branch",
    "scan_between": "scan links between clock branches",
    "functional": "functional paths inside the top",
    "lane_output": "paths from a lane output",
    "lane_input": "paths into a lane input",
}
EXTRA_CLASSES = {"output_port": "output ports"}
ALL_CLASSES = CLASSES | EXTRA_CLASSES

FLOW_COLUMNS = ["endpoint", "class", "slack_ps", "plain_slack_ps", "lane_fed", "start"]
FLAT_COLUMNS = ["endpoint", "kind", "slack_ps", "start_or_load"]


Pair = namedtuple("Pair", "name repaired plain flat")


class InputError(Exception):
    pass


def read_table(path, script, columns, numbers):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path} cannot be read ({error.strerror})")
    if not lines or not lines[0].startswith(f"# {script}: "):
        raise InputError(f"{path} does not start with the line of {script}")
    if len(lines) < 2 or lines[1].split("\t") != columns:
        raise InputError(f"{path}: line 2 is not the header {' '.join(columns)}")
    mode = re.search(r" mode (\S+) at FF,", lines[0])
    if not mode:
        raise InputError(f"{path}: the first line names no mode")

    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(columns) or not fields[0]:
            raise InputError(f"{path}: line {number} has {len(fields)} fields, not {len(columns)}")
        row = dict(zip(columns, fields))
        for column in numbers:
            try:
                row[column] = float(row[column])
            except ValueError:
                row[column] = math.nan
            if not math.isfinite(row[column]):
                raise InputError(f"{path}: line {number}: {column} '{fields[columns.index(column)]}' is not a number")
        if row["endpoint"] in rows:
            raise InputError(f"{path}: line {number}: endpoint {row['endpoint']} given twice")
        rows[row["endpoint"]] = row
    if not rows:
        raise InputError(f"{path} holds no endpoint")
    return lines[0], mode.group(1), rows


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return ["--"] * 3
    return [f"{figure:+.1f}" for figure in
            (statistics.median(values), percentile(values, 0.9), max(values))]


def main():
    parser = argparse.ArgumentParser(description="Top hold slack at FF, ECO against flat timing, by class.")
    parser.add_argument("--flow", required=True, help="table of compare_hold_flow.tcl")
    parser.add_argument("--flat", required=True, help="table of compare_hold_flat.tcl")
    parser.add_argument("--out", help="report file, also printed")
    parser.add_argument("--near-ps", type=float, default=40.0, help="flat slack below which ends are compared")
    parser.add_argument("--floor-ps", type=float, default=5.0, help="flat slack below which ends are counted")
    arguments = parser.parse_args()

    if arguments.out:
        Path(arguments.out).unlink(missing_ok=True)

    try:
        flow_title, flow_mode, flow = read_table(arguments.flow, "compare_hold_flow.tcl", FLOW_COLUMNS,
                                                 ("slack_ps", "plain_slack_ps"))
        flat_title, flat_mode, flat = read_table(arguments.flat, "compare_hold_flat.tcl", FLAT_COLUMNS,
                                                 ("slack_ps",))
    except InputError as error:
        print(f"hold compare: {error}", file=sys.stderr)
        return 1

    # Join by endpoint
    errors = []
    if flow_mode != flat_mode:
        errors.append(f"the flow table is of mode {flow_mode}, the flat one of mode {flat_mode}")
    unknown = sorted({row["class"] for row in flow.values()} - set(ALL_CLASSES))
    if unknown:
        errors.append(f"unknown classes in {arguments.flow}: {', '.join(unknown)}")
    missing = [name for name in flow if name not in flat]
    if missing:
        errors.append(f"{len(missing)} of {len(flow)} flow endpoints are not in {arguments.flat}: "
                      + ", ".join(missing[:5]))
    by_class = {name: [] for name in ALL_CLASSES}
    for name, row in flow.items():
        if name in flat and row["class"] in by_class:
            by_class[row["class"]].append(Pair(name, row["slack_ps"], row["plain_slack_ps"], flat[name]["slack_ps"]))
    empty = [name for name in CLASSES if not by_class[name]]
    if empty:
        errors.append(f"no endpoint compared in class {', '.join(empty)}")
    if errors:
        for error in errors:
            print(f"hold compare: {error}", file=sys.stderr)
        return 1

    # Figures by class
    near = arguments.near_ps
    floor = arguments.floor_ps
    lines = [
        f"# compare_hold.py: flow {arguments.flow}, flat {arguments.flat}",
        f"Flow: {flow_title[2:]}",
        f"Flat: {flat_title[2:]}",
        "",
        f"Hold slack at FF in mode {flow_mode}, the flow's less the flat one, in ps, over the endpoints",
        f"whose flat slack is below {near:g} ps. The flow's slack is taken as the ECO repairs it, and",
        "without the extra uncertainty of the registers that take a lane output.",
        "",
    ]
    heading = (f"{'class':<14} {'ends':>6} {'<' + format(near, 'g'):>6}   {'median':>7} {'p90':>7} {'max':>7}"
               f"   {'median':>7} {'p90':>7} {'max':>7}   {'flat<' + format(floor, 'g'):>7}")
    lines += [f"{'':<28}   {'-- as repaired --':^23}   {'-- without extra --':^23}", heading,
              "-" * len(heading)]
    for name, pairs in by_class.items():
        if name in EXTRA_CLASSES and not pairs:
            continue
        close = [pair for pair in pairs if pair.flat < near]
        repaired = spread([pair.repaired - pair.flat for pair in close])
        plain = spread([pair.plain - pair.flat for pair in close])
        below = sum(1 for pair in pairs if pair.flat < floor)
        lines.append(f"{name:<14} {len(pairs):>6} {len(close):>6}   {repaired[0]:>7} {repaired[1]:>7} {repaired[2]:>7}"
                     f"   {plain[0]:>7} {plain[1]:>7} {plain[2]:>7}   {below:>7}")
    lines.append("")
    for name, pairs in by_class.items():
        if pairs:
            lines.append(f"{name:<14} {ALL_CLASSES[name]}")

    # Worst endpoints
    lines += ["", "Largest differences by class, without the extra (flow, flat, flow less flat, in ps)"]
    for name, pairs in by_class.items():
        close = sorted((pair for pair in pairs if pair.flat < near), key=lambda pair: pair.flat - pair.plain)
        for pair in close[:3]:
            lines.append(f"  {name:<14} {pair.plain:7.1f} {pair.flat:7.1f} {pair.plain - pair.flat:+7.1f}  {pair.name}")
    lines += ["", f"Endpoints below {floor:g} ps flat (flow as repaired, flat, in ps)"]
    below = sorted(((name, pair) for name, pairs in by_class.items() for pair in pairs if pair.flat < floor),
                   key=lambda item: item[1].flat)
    for name, pair in below:
        lines.append(f"  {name:<14} {pair.repaired:7.1f} {pair.flat:7.1f}  {pair.name}")
    if not below:
        lines.append("  none")
    extra = len(set(flat) - set(flow))
    lines += ["", f"{len(flow)} flow endpoints joined, {extra} flat endpoints without a flow hold check left out"]

    text = "\n".join(line.rstrip() for line in lines) + "\n"
    if arguments.out:
        Path(arguments.out).write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
