#!/usr/bin/env python3
"""Add the levels' static IR drops per scenario and rail."""

import argparse
import re
import sys

LIMIT = 3.0
LEVELS = ("ecc_channel", "stettler_ecc")
SCENARIOS = ("workload", "shift")
RAILS = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", action="append", choices=SCENARIOS, help="judge this scenario alone")
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()
    figures = {}
    failures = 0
    for path in args.results:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError:
            print(f"FAIL {path}: no result")
            failures += 1
            continue
        if not text.rstrip().endswith("CHECK PASS"):
            print(f"FAIL {path}: the level's run did not pass")
            failures += 1
        for level, scenario, rail, value in re.findall(r"^FIGURE ir_(\w+?)_(workload|shift)_(VDD|VSS)_pct (\S+)$", text, re.M):
            figures[(level, scenario, rail)] = float(value)

    # Add the levels' drops and judge each sum
    for scenario in args.scenario or SCENARIOS:
        for rail in RAILS:
            parts = [figures.get((level, scenario, rail)) for level in LEVELS]
            if None in parts:
                print(f"FAIL {scenario} {rail}: a level's drop is missing")
                failures += 1
                continue
            total = sum(parts)
            print(f"FIGURE ir_{scenario}_{rail}_pct {total:.3f}")
            verdict = "PASS" if total <= LIMIT else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {scenario} {rail}: partition {parts[0]:.3f}% and top {parts[1]:.3f}%, "
                  f"together {total:.3f}%, at most {LIMIT:.0f}%")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
