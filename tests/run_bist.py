#!/usr/bin/env python3
# =============================================================================
# run_bist.py -- memory BIST of the top netlist through its TAP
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

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "bist_tb.sv"
LANES = 8
BANKS = ("dividend", "divisor", "result")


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


def macro_path(lane, bank):
    return f"u_lane{lane}.u_{BANKS[bank]}_collar.u_bank.u_macro"


def parse_case(text):
    """clean, or fault:LANE:BANK[:flip=HEX|:stuck=HEX][:unexpected]"""
    fields = text.split(":")
    case = {"name": text.replace(":", "_").replace("=", "_"), "fault": None, "plusargs": [],
            "expect": 0}
    if fields[0] == "clean":
        return case
    if fields[0] != "fault" or len(fields) < 3:
        raise SystemExit(f"run_bist: cannot read case {text!r}")
    lane, bank = int(fields[1]), int(fields[2])
    if not (0 <= lane < LANES and 0 <= bank < len(BANKS)):
        raise SystemExit(f"run_bist: no macro at lane {lane} bank {bank}")
    case["fault"] = (lane, bank)
    kind = "flip=1"
    for field in fields[3:]:
        if field.startswith(("flip=", "stuck=")):
            kind = field
        elif field == "unexpected":
            case["unexpected"] = True
    name, value = kind.split("=")
    case["plusargs"] = [f"+fakeregfile_fault_path={macro_path(lane, bank)}",
                        f"+fakeregfile_{'flip' if name == 'flip' else 'stuck_byte'}={value}"]
    case["expect"] = 0 if case.get("unexpected") else 1 << (3 * lane + bank)
    return case


def run_case(case, arguments, simulator, tally):
    work = arguments.work.resolve() / case["name"]
    work.mkdir(parents=True, exist_ok=True)
    fault = case["fault"]
    print(f"--- case {case['name']}: " + (f"fault in {macro_path(*fault)} ({' '.join(case['plusargs'][1:])})"
                                          if fault else "no fault")
          + (", the checks expect none" if case.get("unexpected") else ""))
    command = shlex.split(simulator)
    command += [str(arguments.models.resolve()), str(arguments.macro_model.resolve()),
                str(arguments.lane_netlist.resolve()), str(arguments.top_netlist.resolve()),
                str(BENCH), "--top", "bist_tb"] + case["plusargs"]
    (work / "command.txt").write_text(" ".join(shlex.quote(word) for word in command) + "\n")
    log = work / "simulation.log"
    with open(log, "w") as handle:
        run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text(errors="replace")
    finished = run.returncode == 0 and "BIST DONE" in text
    tally.check(finished, f"{case['name']}: simulation completes (exit {run.returncode}, log {log})")
    if not finished:
        print("\n".join(text.splitlines()[-20:]))
        return

    if fault:
        injected = re.findall(r"fakeregfile_128x64: fault in (\S+)", text)
        tally.check(len(injected) == 1 and injected[0].endswith(macro_path(*fault)),
                    f"{case['name']}: the model took the fault in exactly one macro ({', '.join(injected) or 'none'})")

    idcode = re.search(r"^IDCODE (\S+)", text, flags=re.M)
    tally.check(idcode is not None and idcode.group(1) == arguments.idcode,
                f"{case['name']}: IDCODE reads {idcode.group(1) if idcode else 'nothing'}, expected {arguments.idcode}")

    status = re.search(r"^BIST_STATUS (\S+) done (\S) active (\S) fail (\S+) polls (\d+) active_seen (\S)",
                       text, flags=re.M)
    if not status:
        tally.check(False, f"{case['name']}: BIST_STATUS was read")
        return
    done, active, fail_text, polls, seen = status.group(2), status.group(3), status.group(4), \
        int(status.group(5)), status.group(6)
    tally.check(done == "1" and active == "0" and seen == "1",
                f"{case['name']}: BIST_STATUS shows the run active, then done after {polls} polls "
                f"(done {done}, active {active})")
    known = re.fullmatch(r"[0-9a-f]+", fail_text) is not None
    fail = int(fail_text, 16) if known else None
    expected = case["expect"]
    if known:
        for lane in range(LANES):
            verdicts = ", ".join(f"{BANKS[bank]} {'FAIL' if fail >> (3 * lane + bank) & 1 else 'pass'}"
                                 for bank in range(len(BANKS)))
            print(f"    lane {lane}: {verdicts}")
    tally.check(known and fail == expected,
                f"{case['name']}: BIST_STATUS fail bits {fail_text}, expected {expected:06x}")

    result = re.search(r"^BIST_RESULT (\S+) acknowledged (\S)", text, flags=re.M)
    value = result.group(1) if result else "none"
    good = result is not None and result.group(2) == "1" and re.fullmatch(r"[0-9a-f]{8}", value) is not None
    if good:
        word = int(value, 16)
        good = (word & 1) == 1 and (word >> 1 & 1) == (1 if expected == 0 else 0) \
            and (word >> 2 & 0x3f) == 0 and (word >> 8) == expected
    tally.check(good, f"{case['name']}: BIST_RESULT over the register port reads {value}, expected "
                      f"{(expected << 8) | (0 if expected else 2) | 1:08x}")


def main():
    parser = argparse.ArgumentParser(description="BIST of the top netlist through the TAP.")
    parser.add_argument("--lane-netlist", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="cell models")
    parser.add_argument("--macro-model", type=Path, default=ROOT / "tb" / "models" / "fakeregfile_128x64.v")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, required=True, help="the RTL that built the top netlist")
    parser.add_argument("--case", action="append", default=[],
                        help="clean, or fault:LANE:BANK[:flip=HEX|:stuck=HEX][:unexpected] (repeatable)")
    arguments = parser.parse_args()
    arguments.idcode = rtl_constants.idcode(arguments.rtl)

    tally = Tally()
    simulator = os.environ.get("SIM")
    inputs = [arguments.models, arguments.macro_model, arguments.lane_netlist, arguments.top_netlist]
    missing = [str(path) for path in inputs if not path.is_file()]
    if not simulator or missing:
        tally.check(False, "simulation can run: " + ("SIM is not set" if not simulator else
                                                       "missing " + ", ".join(missing)))
        return tally.close()
    for text in arguments.case or ["clean"]:
        run_case(parse_case(text), arguments, simulator, tally)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
