#!/usr/bin/env python3
# =============================================================================
# test_selection.py -- exhaustive check of the SRT digit selection table
# =============================================================================

"""Exhaustive check of the radix-4 digit selection table.

A table entry is indexed by 3 divisor bits i and a 7-bit estimate e.  The
divisor lies in [(8 + i)/16, (9 + i)/16].  The estimate is the sum of the top
7 bits of the two carry-save words, so the shifted residual y = 4w lies in
[e/16, e/16 + 1/8): each word drops less than 1/16 below its last kept bit.
Residuals in bound satisfy |y| <= (8/3) d.  An entry is reachable when some
(d, y) meets all three conditions, and its digit q must then keep the next
residual in bound, |y - q d| <= (2/3) d, for every such (d, y).

The conditions are linear in (d, y), so the set of pairs is a convex polygon
and the bound holds on it if it holds at its vertices.  The polygon is taken
closed, which can only make the check stricter.  Each entry is also checked
on a grid of 1/256 steps that includes the polygon's corners.

By default the test checks the model's table, simulates the RTL module
vdiv_srt_select over all 1,024 inputs, and checks each RTL digit against the
bound and against the model.  The simulator command, which takes the source
files and "--top NAME", comes from the environment variable SIM;
without it the harness is built with Verilator.
"""

import argparse
import os
import shlex
import subprocess
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import srt_model  # noqa: E402

DIVISOR_INTERVALS = 8
ESTIMATES = 1 << srt_model.ESTIMATE_BITS
CELLS = DIVISOR_INTERVALS * ESTIMATES
GRID = 256

HARNESS_FILES = ["rtl/vdiv_srt_select.v", "tests/select_harness.sv"]
HARNESS_TOP = "select_harness"

MAX_REPORTS = 12


# -----------------------------------------------------------------------------
# Geometry of one table entry
# -----------------------------------------------------------------------------

def cell_bounds(divisor_bits, estimate):
    """Divisor range and residual range of an entry, exact."""
    low_divisor = Fraction(8 + divisor_bits, 16)
    high_divisor = Fraction(9 + divisor_bits, 16)
    low_residual = Fraction(srt_model.estimate_value(estimate), 16)
    high_residual = low_residual + Fraction(2, 16)
    return low_divisor, high_divisor, low_residual, high_residual


def clip(polygon, a, b):
    """Part of a polygon of (d, y) points where a d + b y >= 0."""
    result = []
    count = len(polygon)
    for index in range(count):
        current = polygon[index]
        following = polygon[(index + 1) % count]
        current_side = a * current[0] + b * current[1]
        following_side = a * following[0] + b * following[1]
        if current_side >= 0:
            result.append(current)
        if (current_side >= 0) != (following_side >= 0):
            share = current_side / (current_side - following_side)
            result.append((current[0] + share * (following[0] - current[0]),
                           current[1] + share * (following[1] - current[1])))
    return result


def cell_polygon(divisor_bits, estimate):
    """Vertices of the in-bound part of an entry; empty if unreachable."""
    low_divisor, high_divisor, low_residual, high_residual = cell_bounds(
        divisor_bits, estimate)
    polygon = [(low_divisor, low_residual), (high_divisor, low_residual),
               (high_divisor, high_residual), (low_divisor, high_residual)]
    polygon = clip(polygon, Fraction(8), Fraction(-3))
    if polygon:
        polygon = clip(polygon, Fraction(8), Fraction(3))
    return polygon


def digit_keeps_bound(digit, divisor, residual):
    return 3 * abs(residual - digit * divisor) <= 2 * divisor


def grid_check(divisor_bits, estimate, digit):
    """Grid points in bound, and whether the digit keeps each of them."""
    low_divisor = (8 + divisor_bits) * GRID // 16
    low_residual = srt_model.estimate_value(estimate) * GRID // 16
    in_bound = 0
    kept = True
    for divisor in range(low_divisor, low_divisor + GRID // 16 + 1):
        for residual in range(low_residual, low_residual + GRID // 8 + 1):
            if 3 * abs(residual) > 8 * divisor:
                continue
            in_bound += 1
            if digit is not None and 3 * abs(residual - digit * divisor) > 2 * divisor:
                kept = False
    return in_bound, kept


def check_entry(divisor_bits, estimate, digit):
    """None if the entry is good, else the reason."""
    polygon = cell_polygon(divisor_bits, estimate)
    grid_points, grid_kept = grid_check(divisor_bits, estimate, digit)
    if not polygon:
        if grid_points:
            return "grid finds residuals in bound outside the polygon"
        return None
    if digit is None:
        return "reachable estimate has no entry"
    if digit not in (-2, -1, 0, 1, 2):
        return f"digit {digit} outside the digit set"
    for divisor, residual in polygon:
        if not digit_keeps_bound(digit, divisor, residual):
            return (f"digit {digit} leaves the bound at d = {divisor}, "
                    f"4w = {residual}")
    if not grid_kept:
        return f"digit {digit} leaves the bound on the grid"
    return None


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def model_table():
    table = srt_model.selection_table()
    return {(divisor_bits, estimate): table[divisor_bits][estimate]
            for divisor_bits in range(DIVISOR_INTERVALS)
            for estimate in range(ESTIMATES)}


def read_table(path):
    """Entries 'divisor_bits estimate digit', estimate in signed sixteenths."""
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected three fields")
        divisor_bits, value, digit = (int(field) for field in fields)
        estimate = value & (ESTIMATES - 1)
        table[(divisor_bits, estimate)] = digit
    return table


def write_table(table, stream, header):
    for line in header:
        stream.write(f"# {line}\n")
    stream.write("# divisor_bits estimate_sixteenths digit\n")
    for divisor_bits in range(DIVISOR_INTERVALS):
        for value in range(-ESTIMATES // 2, ESTIMATES // 2):
            digit = table.get((divisor_bits, value & (ESTIMATES - 1)))
            if digit is not None:
                stream.write(f"{divisor_bits} {value} {digit}\n")


def decode_digit(plus, one, two):
    if one and two:
        return None
    magnitude = 1 if one else 2 if two else 0
    if plus and not magnitude:
        return None
    return magnitude if plus else -magnitude


def simulate_rtl():
    """Digits of vdiv_srt_select for all 1,024 inputs."""
    files = [str(ROOT / name) for name in HARNESS_FILES]
    command = os.environ.get("SIM")
    with tempfile.TemporaryDirectory(prefix="selection_") as work:
        if command:
            run = shlex.split(command) + files + ["--top", HARNESS_TOP]
        else:
            build = ["verilator", "--binary", "--timing", "-Wno-fatal",
                     "--top-module", HARNESS_TOP, "-Mdir", work] + files
            subprocess.run(build, check=True, stdout=subprocess.DEVNULL,
                           cwd=work)
            run = [str(Path(work) / f"V{HARNESS_TOP}")]
        output = subprocess.run(run, check=True, capture_output=True,
                                text=True, cwd=work).stdout

    table = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) != 6 or fields[0] != "SELECT":
            continue
        divisor_bits, estimate = int(fields[1]), int(fields[2])
        bits = [int(field) if field in ("0", "1") else None
                for field in fields[3:]]
        if None in bits:
            digit = "x"
        else:
            digit = decode_digit(*bits)
        table[(divisor_bits, estimate)] = digit
    return table


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.reports = 0

    def record(self, ok, message):
        if ok:
            self.passed += 1
            return
        self.failed += 1
        self.reports += 1
        if self.reports <= MAX_REPORTS:
            print(f"FAIL {message}")


def bound_failures(table):
    """(divisor_bits, estimate, reason) for every bad entry of a table."""
    failures = []
    for divisor_bits in range(DIVISOR_INTERVALS):
        for estimate in range(ESTIMATES):
            digit = table.get((divisor_bits, estimate))
            if digit == "x":
                reason = "unknown digit"
            else:
                reason = check_entry(divisor_bits, estimate, digit)
            if reason:
                failures.append((divisor_bits, estimate, reason))
    return failures


def check_table(tally, table, name):
    failures = {(divisor_bits, estimate): reason
                for divisor_bits, estimate, reason in bound_failures(table)}
    for divisor_bits in range(DIVISOR_INTERVALS):
        for estimate in range(ESTIMATES):
            reason = failures.get((divisor_bits, estimate))
            value = srt_model.estimate_value(estimate)
            tally.record(reason is None,
                         f"{name}: divisor bits {divisor_bits}, estimate "
                         f"{value}/16: {reason}")


def reachable_count():
    return sum(1 for divisor_bits in range(DIVISOR_INTERVALS)
               for estimate in range(ESTIMATES)
               if cell_polygon(divisor_bits, estimate))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", metavar="FILE",
                        help="check the table in FILE instead of the model's "
                             "and the RTL's")
    parser.add_argument("--expect-reject", metavar="FILE",
                        help="pass only if the table in FILE is rejected")
    parser.add_argument("--no-rtl", action="store_true",
                        help="check the model's table only")
    parser.add_argument("--write-model", metavar="FILE",
                        help="write the model's table to FILE and stop")
    arguments = parser.parse_args()
    tally = Tally()

    if arguments.write_model:
        with open(arguments.write_model, "w") as stream:
            write_table(model_table(), stream, ["Selection table of the model"])
        return 0

    if arguments.expect_reject:
        failures = bound_failures(read_table(arguments.expect_reject))
        for divisor_bits, estimate, reason in failures[:MAX_REPORTS]:
            value = srt_model.estimate_value(estimate)
            print(f"rejected: divisor bits {divisor_bits}, estimate "
                  f"{value}/16: {reason}")
        tally.record(bool(failures),
                     f"{arguments.expect_reject}: table was accepted")
    elif arguments.table:
        check_table(tally, read_table(arguments.table), arguments.table)
    else:
        print(f"{reachable_count()} of {CELLS} entries are reachable")
        model = model_table()
        check_table(tally, model, "model")
        if not arguments.no_rtl:
            rtl = simulate_rtl()
            tally.record(len(rtl) == CELLS,
                         f"RTL harness gave {len(rtl)} of {CELLS} entries")
            check_table(tally, rtl, "RTL")
            for key in sorted(model):
                value = srt_model.estimate_value(key[1])
                tally.record(rtl.get(key) == model[key],
                             f"RTL digit {rtl.get(key)} differs from the "
                             f"model's {model[key]} at divisor bits {key[0]}, "
                             f"estimate {value}/16")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
