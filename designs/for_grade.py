#!/usr/bin/env python3
# ============================================================================
# for_grade.py -- design description of one speed grade
# ============================================================================

import argparse
import json
import re
import sys


def grade_periods(path):
    text = open(path).read()
    block = re.search(r"set grade_periods \{([^}]*)\}", text)
    if not block:
        sys.exit(f"for_grade: no grade_periods table in {path}")
    periods = {}
    for line in block.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[1].isdigit():
            sys.exit(f"for_grade: unreadable line in {path}: {line.strip()}")
        periods[fields[0]] = int(fields[1])
    return periods


parser = argparse.ArgumentParser()
parser.add_argument("--grade", required=True)
parser.add_argument("--grades", default="constraints/grade.tcl")
parser.add_argument("source")
parser.add_argument("output")
options = parser.parse_args()

periods = grade_periods(options.grades)
if options.grade not in periods:
    sys.exit(f"for_grade: grade {options.grade} is not one of {sorted(periods)}")
period_ns = periods[options.grade] / 1000.0

# Only the core clock follows the grade; the source leaves it null.
design = json.load(open(options.source))
core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(core) != 1 or core[0]["period_ns"] is not None or core[0]["target_ns"] is not None:
    sys.exit(f"for_grade: {options.source} must hold clk once, with a null period and target")
core[0]["period_ns"] = period_ns
core[0]["target_ns"] = period_ns

with open(options.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
