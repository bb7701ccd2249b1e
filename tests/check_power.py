#!/usr/bin/env python3
# ============================================================================
# check_power.py -- logic power of a level against its bound
# ============================================================================

"""Judges a level's logic power at the workload from its sign-off report.

The logic share is power_mw less macro_power_mw. At the top the macros are
the hardened lanes, counted at their own run's power, so the share is the
top's own cells. Every figure must be present and the run's power check
must have passed.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Logic power of a level against its bound.")
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--name", required=True, help="level, as printed")
    parser.add_argument("--max-mw", type=float, required=True, help="bound on power_mw less macro_power_mw")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the bound is missed")
    arguments = parser.parse_args()

    try:
        report = json.loads(Path(arguments.report).read_text())
        figures = report["figures"]
        checks = report["checks"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL {arguments.name}: {arguments.report} cannot be read ({error})")
        return 1

    power_check = checks.get("power")
    if power_check is None or power_check.get("status") != "pass":
        status = power_check.get("status") if power_check else "absent"
        print(f"FAIL {arguments.name}: the run's power check is {status}")
        return 1
    try:
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        print(f"FAIL {arguments.name}: figure missing or unreadable ({error})")
        return 1

    logic = total - macros
    met = logic <= arguments.max_mw
    print(f"{arguments.name}: power_mw {total:.3f} less macro_power_mw {macros:.3f} is {logic:.3f} mW, "
          f"bound {arguments.max_mw:.3f} mW")
    if arguments.expect_fail:
        print(f"PASS {arguments.name}: the bound is missed, as expected" if not met
              else f"FAIL {arguments.name}: the bound is met by an input that should miss it")
        return 1 if met else 0
    print(f"PASS {arguments.name}: logic power within its bound" if met
          else f"FAIL {arguments.name}: logic power over its bound")
    return 0 if met else 1

if __name__ == "__main__":
    sys.exit(main())
