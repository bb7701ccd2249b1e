#!/usr/bin/env python3
# =============================================================================
# run_xcheck.py -- four-state reset and traffic run of a top netlist
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rtl_constants  # noqa: E402
import scan_chains  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck_tb.sv"
TOP_MODULE = "vdiv_top"
CONTROLS = ("issue_ready", "wb_valid", "wake_valid", "reg_ack", "tdo")
READY_LIMIT = 6
TAG = 5
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, good, text):
        print(("PASS " if good else "FAIL ") + text)
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def driving_register(netlist, port):
    """The flop behind an output port, through buffers and inverters."""
    module = scan_chains.read_netlist(netlist)[TOP_MODULE]
    drivers = {}
    for instance in module.instances:
        for pin in OUTPUT_PINS:
            for bit in instance.pins.get(pin, []):
                drivers[bit] = instance
    net = port
    for _ in range(16):
        instance = drivers.get(net)
        if instance is None:
            raise SystemExit(f"run_xcheck: nothing drives {net} in {netlist}")
        if scan_chains.SCAN_FLOP.match(instance.master) or scan_chains.PLAIN_FLOP.match(instance.master):
            return instance.name
        if not (scan_chains.BUFFER.match(instance.master) or scan_chains.INVERTER.match(instance.master)):
            raise SystemExit(f"run_xcheck: {port} comes from {instance.master} {instance.name}, not a register")
        net = instance.pins["A"][0]
    raise SystemExit(f"run_xcheck: no register found behind {port}")


def write_force(work, register):
    lines = ["task automatic force_unknown();"]
    if register:
        # The model's state is forced, so the flop holds X until its next
        # clock edge after the release.
        lines += ["    repeat (20) @(negedge clk);",
                  f"    $display(\"FORCE {register} to X\");",
                  f"    force dut.\\{register} .IQN = 1'bx;",
                  "    repeat (3) @(negedge clk);",
                  f"    release dut.\\{register} .IQN;"]
    lines.append("endtask")
    (work / "xcheck_force.svh").write_text("\n".join(lines) + "\n")


def run(label, lane_netlist, top_netlist, arguments, simulator, tally):
    work = arguments.work.resolve() / label
    work.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in (lane_netlist, top_netlist) if not path.is_file()]
    if missing:
        tally.check(False, f"{label}: netlists exist: missing {', '.join(missing)}")
        return
    register = driving_register(top_netlist, arguments.force_x) if arguments.force_x else None
    write_force(work, register)
    print(f"--- {label}: {top_netlist} with {lane_netlist}" + (f", {register} forced to X" if register else ""))

    command = shlex.split(simulator) + [f"+incdir+{work}"]
    command += [str(arguments.models.resolve()), str(arguments.macro_model.resolve()),
                str(lane_netlist.resolve()), str(top_netlist.resolve()), str(BENCH), "--top", "xcheck_tb"]
    (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    log = work / "simulation.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text(errors="replace")
    finished = result.returncode == 0 and "XCHECK DONE" in text
    tally.check(finished, f"{label}: simulation completes (exit {result.returncode}, log {log})")
    if not finished:
        print("\n".join(text.splitlines()[-20:]))
        return

    early = re.search(r"^EARLY unknown (\d+)", text, flags=re.M)
    tally.check(early is not None and int(early.group(1)) > 0,
                f"{label}: the run starts from X, issue_ready or wb_valid unknown at "
                f"{early.group(1) if early else 'no'} edges before the reset acts")
    for name in CONTROLS:
        found = re.search(rf"^CONTROL {name} checked (\d+) unknown (\d+) first (\S+)", text, flags=re.M)
        good = found is not None and int(found.group(1)) > 0 and int(found.group(2)) == 0
        if found:
            detail = f"{found.group(2)} unknown in {found.group(1)} cycles"
            if int(found.group(2)):
                detail += f", first at {found.group(3)}"
        else:
            detail = "no result"
        tally.check(good, f"{label}: {name} is never unknown once its reset has acted: {detail}")

    held = re.search(r"^RESET held (\d+)", text, flags=re.M)
    tally.check(held is not None and int(held.group(1)) == 0,
                f"{label}: issue_ready, wb_valid and wake_valid stay 0 while rst_n is held "
                f"({held.group(1) if held else 'no result'} cycles otherwise)")
    ready = re.search(r"^READY after (\d+) cycles", text, flags=re.M)
    tally.check(ready is not None and int(ready.group(1)) <= READY_LIMIT,
                f"{label}: issue_ready rises {ready.group(1) if ready else 'never'} cycles after rst_n, "
                f"within {READY_LIMIT}")

    wb = re.search(r"^WB count (\d+) tag (\S+) group (\S+) be (\S+) unknown_bits (\d+) wrong_elements (\d+)",
                   text, flags=re.M)
    tally.check(wb is not None and wb.group(1) == "1" and wb.group(2) == f"{TAG:02x}" and wb.group(3) == "0"
                and wb.group(4) == "f" * 16 and wb.group(5) == "0" and wb.group(6) == "0",
                f"{label}: the micro-op is written back once with its tag, group, byte enables and quotients"
                + (f" (count {wb.group(1)}, tag {wb.group(2)}, group {wb.group(3)}, be {wb.group(4)}, "
                   f"{wb.group(5)} unknown bits, {wb.group(6)} wrong elements)" if wb else ""))
    wakes = re.findall(r"^WAKE tag (\S+) group (\S+)", text, flags=re.M)
    tally.check(wakes == [(f"{TAG:02x}", "0")], f"{label}: one wake-up for the group: {wakes}")

    idcode = re.search(r"^IDCODE (\S+)", text, flags=re.M)
    tally.check(idcode is not None and idcode.group(1) == arguments.idcode,
                f"{label}: IDCODE during traffic reads {idcode.group(1) if idcode else 'nothing'}, "
                f"expected {arguments.idcode}")
    for address, acknowledged, data, unknown in re.findall(
            r"^REG address (\S+) acknowledged (\S) data (\S+) unknown_bits (\d+)", text, flags=re.M):
        tally.check(acknowledged == "1", f"{label}: register {address} read is acknowledged")
        note = f"NOTE {label}: register {address} reads {data}"
        print(note + (f" with {unknown} unknown bits in reg_rdata" if int(unknown) else ""))
    rdata = re.search(r"^RDATA unknown (\d+) of (\d+)", text, flags=re.M)
    if rdata:
        print(f"NOTE {label}: reg_rdata has unknown bits at {rdata.group(1)} of {rdata.group(2)} reg_clk "
              f"edges after its reset acted (data, not control)")


def main():
    parser = argparse.ArgumentParser(description="Four-state runs of top netlists from an unknown state.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "LANE", "TOP"),
                        help="a label, the lane netlist and the top netlist (repeatable)")
    parser.add_argument("--models", type=Path, required=True, help="cell models")
    parser.add_argument("--macro-model", type=Path, default=ROOT / "tb" / "models" / "fakeregfile_128x64.v")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, required=True, help="the RTL that built the top netlists")
    parser.add_argument("--force-x", choices=CONTROLS[:4],
                        help="force the register behind this output to X for three cycles")
    arguments = parser.parse_args()
    arguments.idcode = rtl_constants.idcode(arguments.rtl)

    tally = Tally()
    simulator = os.environ.get("SIM")
    missing = [str(path) for path in (arguments.models, arguments.macro_model) if not path.is_file()]
    if not simulator or missing:
        tally.check(False, "simulation can run: " + ("SIM is not set" if not simulator else
                                                       "missing " + ", ".join(missing)))
        return tally.close()
    for label, lane, top in arguments.run:
        run(label, Path(lane), Path(top), arguments, simulator, tally)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
