#!/usr/bin/env python3
# =============================================================================
# run_scan_shift.py -- scan shift simulation of a lane or top netlist
# =============================================================================

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402
from scan_chains import CHAINS, LANE_MODULE  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
TOP_MODULE = "vdiv_top"
BALANCE = 0.01
SNAPSHOTS = 8
MARGIN = 64
WINDOW = 48


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def check(self, good, text):
        print(("PASS " if good else "FAIL ") + text)
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, text):
        print("SKIP " + text)
        self.skipped += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed, {self.skipped} skipped")
        return 1 if self.failed else 0


# =============================================================================
# Bad inputs
# =============================================================================

def mutate(netlist, module, kind, work, lane_netlist, chain_index=3):
    """A copy of the netlist with one chain cut or two of its stages swapped."""
    modules = scan_chains.read_netlist(lane_netlist)
    modules.update(scan_chains.read_netlist(netlist))
    elements = scan_chains.Tracer(modules).trace(modules[module])[chain_index].elements

    # Four flops in a row of the netlist's own level, nearest the middle
    def own_flop(index):
        return elements[index].kind == "flop" and not elements[index].scope

    middle = len(elements) // 2
    starts = sorted(range(len(elements) - 3), key=lambda index: abs(index - middle))
    start = next((index for index in starts if all(own_flop(index + step) for step in range(4))), None)
    if start is None:
        raise SystemExit(f"run_scan_shift: chain {chain_index} of {netlist} has no four flops in a row")
    first, second, third, after = elements[start:start + 4]

    text = scan_chains.NetlistText(Path(netlist).read_text())
    if kind == "cut":
        # The flop takes its own output, as before stitching.
        text.connect(second.name, "SI", text.connection(second.name, "QN"))
        change = f"{second.name} SI tied to its own QN"
    else:
        # first, second, third, after becomes first, third, second, after
        text.connect(third.name, "SI", text.connection(first.name, "QN"))
        text.connect(second.name, "SI", text.connection(third.name, "QN"))
        text.connect(after.name, "SI", text.connection(second.name, "QN"))
        change = f"{second.name} and {third.name} swapped in chain {chain_index}"
    output = work / f"{Path(netlist).stem}_{kind}.v"
    output.write_text(text.render())
    print(f"run_scan_shift: bad input {output}: {change}")
    return output


# =============================================================================
# Expected chains
# =============================================================================

def netlist_kinds(modules, top):
    scan, _, latches = scan_chains.scan_cells(modules, top)
    kinds = {path: "flop" for path in scan}
    kinds.update({path: "latch" for path in latches})
    return kinds


def stage_list(order, trace_by_path, blocks):
    """Stages in the report's order, with the inverters the trace found."""
    stages = []
    for kind, path in order:
        traced = trace_by_path.get(path)
        if traced is None:
            head, _, tail = path.partition(".")
            scope, name = ([head], tail) if head in blocks and tail else ([], path)
            stages.append(scan_chains.Element(scope, name, "", kind, 0))
        else:
            stages.append(traced)
    return stages


def same_order(order, chain):
    """The report's flops in the traced order, and its latches in order too."""
    traced = [(element.kind, element.path) for element in chain.elements]
    flops = [path for kind, path in traced if kind == "flop"]
    if [path for kind, path in order if kind == "flop"] != flops:
        return False
    position = 0
    for kind, path in order:
        if kind == "latch":
            try:
                position = traced.index((kind, path), position) + 1
            except ValueError:
                return False
    return True


def first_difference(order, chain):
    reported = [path for kind, path in order if kind == "flop"]
    traced = [element.path for element in chain.elements if element.kind == "flop"]
    for position, (left, right) in enumerate(zip(reported, traced), start=1):
        if left != right:
            return f"flop {position} is {left} in the report, {right} in the netlist"
    return f"{len(reported)} flops in the report, {len(traced)} in the netlist"


# =============================================================================
# Bench
# =============================================================================

def sv_path(element):
    parts = element.scope + [element.name]
    return "dut." + ".".join("\\" + part + " " for part in parts)


def write_setup(work, cycles, snapshot, stages_by_chain):
    lines = [
        f"localparam int    CYCLES       = {cycles};",
        f"localparam int    SNAPSHOT     = {snapshot};",
        f"localparam int    SNAPSHOTS    = {SNAPSHOTS};",
        f"localparam string PATTERN_FILE = \"{work / 'pattern.hex'}\";",
        f"localparam string RESULT_FILE  = \"{work / 'scan_out.txt'}\";",
        "",
        "task automatic peek_all(input int t);",
    ]
    stage = 0
    for chain, stages in enumerate(stages_by_chain):
        for element, (depth, parity) in zip(stages, scan_chains.stage_parities(stages)):
            pin = "QN" if element.kind == "flop" else "Q"
            lines.append(f"    peek(t, {stage}, {chain}, {depth}, 1'b{parity}, {sv_path(element)}.{pin});")
            stage += 1
    lines.append("endtask")
    (work / "scan_shift_setup.svh").write_text("\n".join(lines) + "\n")


def measure(results, patterns, chain):
    """Length and parity at which scan_out repeats the pattern, or a reason.

    The last WINDOW bits of scan_out are matched against the pattern at every
    delay, and the delay found must then hold from its first cycle on."""
    outputs = [row[chain] for row in results]
    total = len(outputs)
    window = outputs[total - WINDOW:]
    if any(bit not in "01" for bit in window):
        return None, None, "scan_out is unknown at the end of the shift"
    window = [int(bit) for bit in window]
    length = parity = None
    for delay in range(total - WINDOW + 1):
        shifted = [patterns[cycle - delay][chain] for cycle in range(total - WINDOW, total)]
        difference = {bit ^ expected for bit, expected in zip(window, shifted)}
        if len(difference) == 1:
            length, parity = delay, difference.pop()
            break
    if length is None:
        return None, None, "scan_out does not repeat the pattern at any delay"
    for cycle in range(length, total):
        bit = outputs[cycle]
        if bit not in "01":
            return length, parity, f"scan_out unknown again at cycle {cycle}"
        if int(bit) != patterns[cycle - length][chain] ^ parity:
            return length, parity, f"scan_out departs from the pattern at cycle {cycle}"
    return length, parity, None


# =============================================================================
# Run
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift of a netlist in the simulator.")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--lane-report", type=Path)
    parser.add_argument("--top-report", type=Path)
    parser.add_argument("--models", type=Path, required=True, help="cell models")
    parser.add_argument("--macro-model", type=Path, default=ROOT / "tb" / "models" / "fakeregfile_128x64.v")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutate", choices=("cut", "swap"),
                        help="run on a copy of the netlist with chain 3 cut or two of its stages swapped")
    arguments = parser.parse_args()

    tally = Tally()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    simulator = os.environ.get("SIM")
    inputs = [arguments.models, arguments.macro_model, arguments.lane_netlist]
    if arguments.level == "top":
        inputs.append(arguments.top_netlist)
    missing = [str(path) for path in inputs if path is None or not path.is_file()]
    if not simulator or missing:
        tally.check(False, "simulation can run: " + ("SIM is not set" if not simulator else
                                                       "missing " + ", ".join(missing)))
        return tally.close()

    lane_netlist = arguments.lane_netlist
    top_netlist = arguments.top_netlist
    if arguments.mutate:
        if arguments.level == "lane":
            lane_netlist = mutate(lane_netlist, LANE_MODULE, arguments.mutate, work, lane_netlist)
        else:
            top_netlist = mutate(top_netlist, TOP_MODULE, arguments.mutate, work, lane_netlist)

    # Chains as the netlist connects them
    modules = scan_chains.read_netlist(lane_netlist)
    if arguments.level == "top":
        modules.update(scan_chains.read_netlist(top_netlist))
    top = LANE_MODULE if arguments.level == "lane" else TOP_MODULE
    tracer = scan_chains.Tracer(modules)
    chains = tracer.trace(modules[top])
    trace_by_path = {element.path: element for chain in chains for element in chain.elements}
    for chain in chains:
        print(f"trace chain {chain.index}: {chain.flops} flops, {len(chain.elements) - chain.flops} latches, "
              f"parity {chain.parity}" + "".join(f"; {fault}" for fault in chain.faults))

    # Chains as the layout reports them
    lane_orders = None
    if arguments.level == "top":
        lane_modules = scan_chains.read_netlist(lane_netlist)
        if arguments.lane_report and arguments.lane_report.is_file():
            try:
                lane_orders = scan_chains.read_order(arguments.lane_report,
                                                     netlist_kinds(lane_modules, LANE_MODULE))
            except scan_chains.OrderError as error:
                print(f"run_scan_shift: lane report not used: {error}")
        if lane_orders is None:
            lane_chains = scan_chains.Tracer(lane_modules).trace(lane_modules[LANE_MODULE])
            lane_orders = {chain.index: [(element.kind, element.path) for element in chain.elements]
                           for chain in lane_chains}
    report = arguments.lane_report if arguments.level == "lane" else arguments.top_report
    order = None
    if report and report.is_file():
        try:
            order = scan_chains.read_order(report, netlist_kinds(modules, top), lane_orders)
            problem = None if sorted(order) == list(range(CHAINS)) else f"chains {sorted(order)}"
        except scan_chains.OrderError as error:
            problem = str(error)
        tally.check(problem is None, f"chain order report {report} is read" + (f": {problem}" if problem else ""))
        if problem:
            order = None
    else:
        tally.skip(f"chain order report {report or '(none given)'} does not exist yet")

    blocks = {instance.name for instance in modules[top].instances if instance.master in modules}
    if order:
        for chain in chains:
            good = same_order(order[chain.index], chain)
            tally.check(good, f"chain {chain.index} order in the report is the netlist's"
                        + ("" if good else ": " + first_difference(order[chain.index], chain)))
        stages_by_chain = [stage_list(order[index], trace_by_path, blocks) for index in range(CHAINS)]
        source = "report"
    else:
        stages_by_chain = [chain.elements for chain in chains]
        source = "trace"

    scan, plain, _ = scan_chains.scan_cells(modules, top)
    stitched = [element.path for chain in chains for element in chain.elements if element.kind == "flop"]
    unchained = len(set(scan) - set(stitched))
    tally.check(unchained == 0 and len(stitched) == len(set(stitched)),
                f"every scan flop is on one chain ({len(scan)} scan flops, {unchained} on no chain, "
                f"{len(plain)} flops without scan)")

    longest = max([chain.flops for chain in chains]
                  + [sum(1 for element in stages if element.kind == "flop") for stages in stages_by_chain]
                  + [-(-len(scan) // CHAINS)])
    cycles = longest + 2 * MARGIN
    snapshot = longest + MARGIN // 2

    generator = random.Random(arguments.seed)
    patterns = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{value:02x}\n" for value in patterns))
    patterns_bits = [[(value >> chain) & 1 for chain in range(CHAINS)] for value in patterns]
    write_setup(work, cycles, snapshot, stages_by_chain)
    print(f"run_scan_shift: {cycles} shift cycles, stage values checked from the {source} "
          f"at cycles {snapshot} to {snapshot + SNAPSHOTS - 1}")

    # The cell models carry the time scale for the netlists that follow.
    command = shlex.split(simulator) + [f"+incdir+{work}"]
    if arguments.level == "top":
        command += ["+define+TOP_LEVEL"]
    command += [str(arguments.models.resolve()), str(arguments.macro_model.resolve()),
                str(Path(lane_netlist).resolve())]
    if arguments.level == "top":
        command.append(str(Path(top_netlist).resolve()))
    command += [str(BENCH), "--top", "scan_shift_tb"]
    (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    log = work / "simulation.log"
    with open(log, "w") as handle:
        run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text(errors="replace")
    finished = run.returncode == 0 and "SHIFT DONE" in text
    tally.check(finished, f"simulation completes (exit {run.returncode}, log {log})")
    if not finished:
        print("\n".join(text.splitlines()[-20:]))
        return tally.close()

    if arguments.level == "top":
        tap = re.search(r"^TAP test_mode (\S+)", text, flags=re.M)
        tally.check(tap is not None and tap.group(1) == "1",
                    f"SCAN_CFG reads back test_mode {tap.group(1) if tap else 'nothing'}")

    results = []
    for line in (work / "scan_out.txt").read_text().splitlines():
        _, bits = line.split()
        results.append(bits[::-1].lower())
    if len(results) != cycles:
        tally.check(False, f"scan_out recorded for {len(results)} of {cycles} cycles")
        return tally.close()

    # scan_out against the pattern, and the measured lengths
    lengths = {}
    for chain in chains:
        index = chain.index
        length, parity, problem = measure(results, patterns_bits, index)
        lengths[index] = length
        tally.check(problem is None, f"chain {index} shifts the pattern to scan_out"
                    + (f": {problem}" if problem else f", length {length}, parity {parity}"))
        expected_length = sum(1 for element in stages_by_chain[index] if element.kind == "flop")
        expected_parity = (expected_length + sum(element.inverters for element in stages_by_chain[index])
                           + chain.out_inverters) % 2
        tally.check(not chain.faults and length == chain.flops and parity == chain.parity,
                    f"chain {index} as traced in the netlist: {chain.flops} flops, parity {chain.parity}"
                    + "".join(f"; {fault}" for fault in chain.faults))
        if order:
            tally.check(length == expected_length and parity == expected_parity,
                        f"chain {index} as reported: {expected_length} flops, parity {expected_parity}")
        stage_line = re.search(rf"^STAGES chain {index} checked (\d+) mismatches (\d+)", text, flags=re.M)
        tally.check(stage_line is not None and int(stage_line.group(2)) == 0 and int(stage_line.group(1)) > 0,
                    f"chain {index} stages hold their bits in order ({source}): "
                    + (f"{stage_line.group(1)} values, {stage_line.group(2)} wrong" if stage_line else "no result"))
    paths = [element.path for stages in stages_by_chain for element in stages]
    for line in text.splitlines():
        found = re.match(r"STAGE (\d+) (.*)", line)
        if found:
            print(f"STAGE {paths[int(found.group(1))]} {found.group(2)}")

    measured = [value for value in lengths.values() if value is not None]
    if len(measured) == CHAINS and max(measured) > 0:
        spread = (max(measured) - min(measured)) / max(measured)
        tally.check(spread <= BALANCE, f"chain lengths {min(measured)} to {max(measured)} agree within "
                    f"{100 * BALANCE:.0f}% ({100 * spread:.2f}%)")
    else:
        tally.check(False, "chain lengths agree within 1%: not every chain has a length")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
