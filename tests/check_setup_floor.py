#!/usr/bin/env python3
# ============================================================================
# check_setup_floor.py -- setup at SS by endpoint class against a floor
# ============================================================================

"""Reads the setup slack of every endpoint from a sign-off run's timing
tables (timing/MODE/SS/sta.tsv) and judges flip-flops, macros, outputs and
clock-gate enables against a floor, mode by mode. The scan lockup latches
borrow by design and are reported apart. The worst path from a named start
point is reported as well.
"""

import argparse
import sys
from pathlib import Path

LATCH_NAMES = ("lockup", "g_chain")


def endpoint_class(endpoint):
    if "/" not in endpoint:
        return "output"
    instance, pin = endpoint.rsplit("/", 1)
    if pin in ("ENA", "SE") and instance.endswith("u_gate"):
        return "gate enable"
    if any(name in instance for name in LATCH_NAMES):
        return "lockup latch"
    if "u_macro" in instance:
        return "macro"
    return "flip-flop"


def main():
    parser = argparse.ArgumentParser(description="Setup at SS by endpoint class.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--name", required=True)
    parser.add_argument("--modes", default="func,capture,bist")
    parser.add_argument("--floor-ps", type=float, default=30.0)
    parser.add_argument("--start", default="wb_gnt", help="start point reported apart")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the floor is missed")
    arguments = parser.parse_args()

    judged = ("flip-flop", "macro", "output", "gate enable")
    missed = False
    for mode in arguments.modes.split(","):
        table = Path(arguments.run) / "timing" / mode / "SS" / "sta.tsv"
        try:
            lines = table.read_text().splitlines()
        except OSError as error:
            print(f"FAIL {arguments.name} {mode}: {table} cannot be read ({error.strerror})")
            return 1
        worst = {}
        start_worst = None
        for line in lines:
            fields = line.split("\t")
            if fields[:2] != ["slack", "max"] or fields[2] not in ("setup", "output setup"):
                continue
            if len(fields) < 7:
                print(f"FAIL {arguments.name} {mode}: unreadable row in {table}: {line}")
                return 1
            slack = 1000.0 * float(fields[4])
            endpoint, start = fields[5], fields[6]
            kind = endpoint_class(endpoint)
            if kind not in worst or slack < worst[kind][0]:
                worst[kind] = (slack, endpoint, start)
            if start == arguments.start and (start_worst is None or slack < start_worst[0]):
                start_worst = (slack, endpoint)
        if not worst:
            print(f"FAIL {arguments.name} {mode}: no setup rows in {table}")
            return 1
        for kind in judged + ("lockup latch",):
            if kind not in worst:
                print(f"      {arguments.name} {mode} {kind:13s} none")
                continue
            slack, endpoint, start = worst[kind]
            status = "      " if kind not in judged else ("PASS  " if slack >= arguments.floor_ps else "FAIL  ")
            if kind in judged and slack < arguments.floor_ps:
                missed = True
            print(f"{status}{arguments.name} {mode} {kind:13s} {slack:+8.1f} ps  {endpoint} from {start}")
        if start_worst:
            print(f"      {arguments.name} {mode} from {arguments.start:9s} {start_worst[0]:+8.1f} ps  {start_worst[1]}")

    if arguments.expect_fail:
        print(f"PASS {arguments.name}: the floor is missed, as expected" if missed
              else f"FAIL {arguments.name}: every class meets the floor of a bad input")
        return 0 if missed else 1
    print(f"{'FAIL' if missed else 'PASS'} {arguments.name}: setup at SS of at least "
          f"{arguments.floor_ps:+.0f} ps at flip-flops, macros, outputs and gate enables")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
