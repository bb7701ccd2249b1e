#!/usr/bin/env python3
# ============================================================================
# power_figures.py -- the power figures of sign-off runs, side by side
# ============================================================================

"""Prints the power figures of one or more sign-off runs (report.json), with
the logic share (power_mw less macro_power_mw). A run whose power check did
not pass, or that lacks a figure, fails."""

import json
import sys
from pathlib import Path

FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns")


def main(paths):
    if not paths:
        print("usage: power_figures.py REPORT.json ...")
        return 2
    status = 0
    for path in paths:
        try:
            report = json.loads(Path(path).read_text())
            name = report.get("name", path)
            check = report["checks"].get("power", {}).get("status", "absent")
            figures = {key: float(report["figures"][key]) for key in FIGURES}
        except (OSError, KeyError, TypeError, ValueError) as error:
            print(f"FAIL {path}: cannot be read ({error})")
            status = 1
            continue
        if check != "pass":
            print(f"FAIL {name}: the power check is {check}")
            status = 1
            continue
        logic = figures["power_mw"] - figures["macro_power_mw"]
        print(f"{name}: " + ", ".join(f"{key} {value:.3f}" for key, value in figures.items())
              + f", logic {logic:.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
