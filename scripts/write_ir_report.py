#!/usr/bin/env python3
"""Write the static IR drop reports of both levels from the IR runs."""

import argparse
import os
import re
import sys

# Import the IR check's limit without leaving bytecode in scripts/
sys.dont_write_bytecode = True
from check_ir_sum import LEVELS, LIMIT, RAILS

POWER = re.compile(r"^ir: (\w+) (workload|shift) power ([0-9.]+) mW: logic ([0-9.]+) mW at ([0-9.]+) times, "
                   r"(\d+) SRAMs ([0-9.]+) mW, (\d+) partitions ([0-9.]+) mW each$")
DROP = re.compile(r"^ir: (\w+) (workload|shift) (VDD|VSS) from (\d+) sources, worst drop ([0-9.]+) mV at (.*)$")
PERCENT = re.compile(r"^FIGURE ir_(\w+?)_(workload|shift)_(VDD|VSS)_pct (\S+)$")
ACTIVITY = re.compile(r"^ir: (\d+) of (\d+) pins take their activity from the dump$")

# Cases in report order, and those whose sum the IR check judges
CASES = [("workload", "1.00"), ("workload", "1.25"), ("shift", "1.00")]
JUDGED = [("workload", "1.25"), ("shift", "1.00")]


def case_name(scenario, scale):
    return f"workload at {scale} times" if scenario == "workload" else "shift, random scan data"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# Read one level's run in one scenario
def read_run(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "CHECK PASS":
        sys.exit(f"ir report: {path} did not pass")
    power = next((POWER.match(line) for line in lines if POWER.match(line)), None)
    if power is None:
        sys.exit(f"ir report: {path} gives no power")
    run = {"path": path, "level": power.group(1), "scenario": power.group(2), "scale": power.group(5),
           "power": float(power.group(3)), "srams": int(power.group(6)), "partitions": int(power.group(8)),
           "partition_power": float(power.group(9)), "rails": {}, "activity": None}
    for line in lines:
        if match := DROP.match(line):
            run["rails"].setdefault(match.group(3), {}).update(
                sources=int(match.group(4)), millivolts=float(match.group(5)), place=match.group(6))
        elif match := PERCENT.match(line):
            run["rails"].setdefault(match.group(3), {})["percent"] = float(match.group(4))
        elif match := ACTIVITY.match(line):
            run["activity"] = f"{match.group(1)} of {match.group(2)} pins"
    for rail in RAILS:
        if set(run["rails"].get(rail, {})) != {"sources", "millivolts", "place", "percent"}:
            sys.exit(f"ir report: {path} gives no full {rail} result")
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="result of one level's IR run")
    parser.add_argument("--map", action="append", default=[], help="LEVEL:SCENARIO:SCALE=PICTURE")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=REPORT")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    args = parser.parse_args()

    # Gather one run per level and case
    runs = {}
    for path in args.run:
        run = read_run(path)
        key = (run["level"], run["scenario"], run["scale"])
        if key in runs:
            sys.exit(f"ir report: {path} and {runs[key]['path']} are the same run")
        runs[key] = run
    missing = [key for key in ((level, *case) for level in LEVELS for case in CASES) if key not in runs]
    if missing:
        sys.exit(f"ir report: no run for {missing}")
    maps = {}
    for entry in args.map:
        key, path = entry.split("=", 1)
        if not os.path.isfile(path):
            sys.exit(f"ir report: no picture at {path}")
        maps[tuple(key.split(":"))] = path

    # Write each level's report, the sum of both levels in the top's
    for entry in args.report:
        level, output = entry.split("=", 1)
        rows = []
        for scenario, scale in CASES:
            run = runs[(level, scenario, scale)]
            for rail in RAILS:
                figures = run["rails"][rail]
                rows.append([case_name(scenario, scale), f"{run['power']:.3f}", rail,
                             f"{figures['millivolts']:.2f}", f"{figures['percent']:.3f}%", figures["place"]])
        text = [f"Static IR drop of {level}", "=" * len(f"Static IR drop of {level}"), ""]
        text += [f"Each rail is solved alone at the typical corner with a {args.supply:g} V supply, from the",
                 "project's IR runs on the routed layout. The workload's power is the sign-off",
                 "power report of the final netlist, and the shift's comes from a netlist",
                 "simulation with random scan data at the real shift rate. The SRAMs take the",
                 "specification's estimates, at a fifth of their rate in shift."]
        if level == "stettler_ecc":
            run = runs[(level, "workload", "1.25")]
            text += [f"The power of the top includes its {run['partitions']} partitions, each with the partition's",
                     "own figure in the same case, so the two levels' drops add."]
        text += ["", "Worst drop by case and rail", "---------------------------", ""]
        text += table(["case", "power (mW)", "rail", "drop (mV)", "drop", "at"], rows)
        text += ["", "Sources of the figures:", ""]
        text += [f"* {case_name(scenario, scale)}: {runs[(level, scenario, scale)]['path']}"
                 + (f", activity on {runs[(level, scenario, scale)]['activity']}"
                    if runs[(level, scenario, scale)]["activity"] else "") for scenario, scale in CASES]
        if level == "stettler_ecc":
            sums = []
            for scenario, scale in CASES:
                for rail in RAILS:
                    parts = [runs[(part, scenario, scale)]["rails"][rail]["percent"] for part in LEVELS]
                    judged = (scenario, scale) in JUDGED
                    verdict = ("met" if sum(parts) <= LIMIT else "missed") if judged else "not judged"
                    sums.append([case_name(scenario, scale), rail, f"{parts[0]:.3f}%", f"{parts[1]:.3f}%",
                                 f"{sum(parts):.3f}%", f"at most {LIMIT:.0f}%, {verdict}" if judged else verdict])
            text += ["", "Both levels summed", "------------------", ""]
            text += table(["case", "rail", "partition", "top", "sum", "limit"], sums)
        pictures = [[case_name(scenario, scale), os.path.basename(maps[(level, scenario, scale)])]
                    for scenario, scale in CASES if (level, scenario, scale) in maps]
        if len(pictures) != len(CASES):
            sys.exit(f"ir report: {level} lacks a drop map")
        text += ["", "Drop maps", "---------", "",
                 "Each picture shows VDD and VSS, every tile of 1 um coloured by the worst drop",
                 "of the cells in it. SRAMs and partitions are grey, and a partition's own drop",
                 "is in the partition's report.", ""]
        text += table(["case", "picture"], pictures)
        with open(output, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"ir report: {level} written to {output}")


if __name__ == "__main__":
    main()
