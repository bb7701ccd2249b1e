#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py -- workload power by group, unit and register
# ============================================================================

"""Groups a sign-off run's power on its power window (the workload's, or the
idle window of make power-idle) by unit and by cell role.

Reads report.json (figures), power/instances.tsv (each instance) and
layout/final.v (the final netlist) of one run folder. Registers, macros and
gates keep their hierarchy in their names. A combinational cell has lost
it, so it joins the unit of the nearest register, macro or output port that
its output reaches. Clock buffers, hold cells and the buffers of repair are
units of their own, whatever they drive.
"""

import argparse
import collections
import csv
import gzip
import json
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Units by instance name, first match wins
# ----------------------------------------------------------------------------

LANE_UNITS = [
    (r"^g_divider\[\d+\]\.u_divider\.u_setup\.", "divider setup"),
    (r"^g_divider\[\d+\]\.u_divider\.u_recur\.", "divider recurrence"),
    (r"^g_divider\[\d+\]\.u_divider\.u_final\.", "divider final stage"),
    (r"^g_divider\[\d+\]\.", "divider control"),
    (r"^u_(dividend|divisor|result)_collar\.", "banks and collars"),
    (r"^u_desc\.", "descriptor queue"),
    (r"^u_dispatch\.", "dispatch"),
    (r"^u_arbiter\.", "writeback arbiter"),
    (r"^(u_complete\.|drain_|cmpl_)", "completion and drain"),
    (r"^(beat_|push_|opnd_|desc_)", "lane input registers"),
    (r"^bist_", "BIST inputs"),
]

TOP_UNITS = [
    (r"^u_lane\d+$", "lanes (hardened)"),
    (r"^u_wb_buffer\.", "writeback buffer"),
    (r"^u_issue\.", "issue queue"),
    (r"^u_drain\.", "completion and drain"),
    (r"^u_regs_(core|port)\.", "register port"),
    (r"^u_bist\.", "BIST controller"),
    (r"^u_tap\.", "TAP"),
]

# Cells that layout adds, by name
LAYOUT_UNITS = [
    (r"^(clkbuf|clkload|clknet|cts_)", "clock tree"),
    (r"^(hold\d|holdbuf)", "hold buffers"),
    (r"^(rebuffer|remap|load_slew|split|wire\d|max_cap|max_length|gate_size|input\d|output\d)", "repair and port buffers"),
    (r"^spare_", "spare modules"),
    (r"(scan_chain\d+_clock_lockup|lockup|g_chain)", "scan lockup latches"),
    (r"^(FILLER|TAP_|PHY_|DECAP)", "physical cells"),
]

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|fakeregfile|vdiv_lane)")


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------

def output_pins(liberty_dir):
    """Maps each cell of the kit to the set of its output pins."""
    outputs = collections.defaultdict(set)
    files = sorted(Path(liberty_dir).glob("asap7sc7p5t_*_TT_nldm_*.lib*"))
    if not files:
        raise SystemExit(f"no typical Liberty files in {liberty_dir}")
    cell = None
    pin = None
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    outputs["fakeregfile_128x64"] = {"rdata_out"}
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)?\s*\)")


def read_netlist(path):
    """Returns {instance: (cell, {pin: net})}."""
    text = Path(path).read_text()
    body = text.split(";", 1)[1] if text.lstrip().startswith("module") else text
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule", "inout", "module")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name] = (cell, connections)
    if not instances:
        raise SystemExit(f"{path}: no instances read")
    return instances


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def named_unit(name, units):
    for pattern, unit in LAYOUT_UNITS + units:
        if re.search(pattern, name):
            return unit
    return None


def attribute(instances, outputs, units):
    """Gives every instance a unit: by name, else by the nearest named
    register, macro or port downstream of its output."""
    unit_of = {}
    loads = collections.defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = name
            else:
                loads[net].append(name)
        unit = named_unit(name, units)
        if unit:
            unit_of[name] = unit

    # Backwards from every named instance through unnamed logic, nearest
    # first
    queue = collections.deque(name for name in instances if name in unit_of)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                continue
            source = driver.get(net)
            if source and source not in unit_of:
                unit_of[source] = unit_of[name]
                queue.append(source)
    for name in instances:
        unit_of.setdefault(name, "other logic")
    return unit_of


def register_group(name):
    """The register array an instance name belongs to."""
    stem = re.sub(r"\$_\w+$", "", name)
    stem = re.sub(r"\[\d+\]", "[]", stem)
    return re.sub(r"_\d+$", "_N", stem)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def table(title, rows, total):
    lines = [title, "", f"{'Group':44s} {'Instances':>9s} {'mW':>9s} {'Share':>7s}"]
    for name, count, power in rows:
        share = 100.0 * power / total if total else 0.0
        lines.append(f"{name:44s} {count:9d} {power:9.3f} {share:6.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power at the workload by unit and cell role.")
    parser.add_argument("run", help="sign-off run folder (build/900/signoff/NAME)")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--liberty-dir", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--out", help="report file (default: standard output)")
    arguments = parser.parse_args()

    run = Path(arguments.run)
    try:
        figures = json.loads((run / "report.json").read_text())["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"{run}/report.json: {error}", file=sys.stderr)
        return 1
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        print(f"{run}/report.json lacks {', '.join(missing)}", file=sys.stderr)
        return 1

    power = {}
    cells = {}
    with open(run / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = 1e3 * float(row["total_w"])
            cells[row["instance"]] = row["cell"]
    if not power:
        print(f"{run}/power/instances.tsv is empty", file=sys.stderr)
        return 1

    units = LANE_UNITS if arguments.level == "lane" else TOP_UNITS
    instances = read_netlist(run / "layout" / "final.v")
    unit_of = attribute(instances, output_pins(arguments.liberty_dir), units)
    # Fillers, taps and end caps are left out of the netlist.
    physical = re.compile(r"^(FILLER|TAP_|PHY_)")
    for name in [name for name in power if name not in instances and physical.match(name)]:
        instances[name] = (cells[name], {})
        unit_of[name] = "physical cells"
    unknown = [name for name in power if name not in instances]
    if unknown:
        print(f"{len(unknown)} instances of the power table are not in the netlist, e.g. {unknown[0]}",
              file=sys.stderr)
        return 1

    by_unit = collections.Counter()
    unit_count = collections.Counter()
    by_role = collections.Counter()
    role_count = collections.Counter()
    by_register = collections.Counter()
    register_count = collections.Counter()
    for name, watts in power.items():
        unit = unit_of[name]
        by_unit[unit] += watts
        unit_count[unit] += 1
        cell = cells[name]
        if cell.startswith("vdiv_lane"):
            role = "hardened lanes"
        elif cell.startswith("fakeregfile"):
            role = "macros (Liberty view)"
        elif cell.startswith("ICG"):
            role = "clock gates"
        elif cell.startswith(("SDF", "DFF")):
            role = "flip-flops"
        elif cell.startswith(("DHL", "DLL")):
            role = "latches"
        elif unit in ("clock tree", "hold buffers", "repair and port buffers", "physical cells", "spare modules"):
            role = unit
        else:
            role = "logic gates"
        by_role[role] += watts
        role_count[role] += 1
        if SEQUENTIAL.match(cell):
            group = register_group(name)
            by_register[group] += watts
            register_count[group] += 1

    total = sum(power.values())
    added = figures["power_mw"] - total
    logic = figures["power_mw"] - figures["macro_power_mw"]
    lines = [f"Power on the window of the run's power check, {run.name}", "",
             f"{'Figure':28s} {'mW':>9s}"]
    for name in FIGURES:
        lines.append(f"{name:28s} {figures[name]:9.3f}")
    lines += [f"{'logic share':28s} {logic:9.3f}   power_mw less macro_power_mw",
              f"{'instances, summed':28s} {total:9.3f}",
              f"{'added macro power':28s} {added:9.3f}   power_mw less the instances' sum", ""]
    lines += table("By cell role", [(role, role_count[role], watts) for role, watts in by_role.most_common()], total)
    lines.append("")
    lines += table("By unit", [(unit, unit_count[unit], watts) for unit, watts in by_unit.most_common()], total)
    lines.append("")
    lines += table("Top twenty register groups, macros and blocks",
                   [(group, register_count[group], watts) for group, watts in by_register.most_common(20)], total)
    lines.append("")
    text = "\n".join(lines)
    if arguments.out:
        Path(arguments.out).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
