#!/usr/bin/env python3
"""Write the shift stagger report of the top from its flat timing run."""

import argparse
import re
import sys

GROUP = re.compile(r"^timing: shift_g(\d+) at (\d+) registers and (\d+) SRAMs, "
                   r"early (-?[0-9.]+) ps at (\S+), late (-?[0-9.]+) ps at (\S+)$")
SHARE = re.compile(r"^FIGURE stagger_group(\d+)_share_pct (\S+)$")
SHARE_VERDICT = re.compile(r"^(PASS|FAIL) group (\d+) share: .*at most (\S+)$")
GAP = re.compile(r"^FIGURE stagger_g(\d+)_g(\d+)_ps (\S+)$")
GAP_VERDICT = re.compile(r"^(PASS|FAIL) stagger (\d+) to (\d+): .*at least (\S+)$")
REGISTER_GAP = re.compile(r"^timing: group (\d+) to group (\d+) (-?[0-9.]+) ps at registers alone$")
SOURCE = re.compile(r"^timing: (top|partitions) (\S+) with (\S+)$")


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result", required=True, help="result of the flat timing run in shift at SS")
    parser.add_argument("--frame", type=float, default=5000.0, help="shift frame in ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the run's stagger lines
    try:
        with open(args.result) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        sys.exit(f"stagger: {error}")
    if not lines or lines[-1] not in ("CHECK PASS", "CHECK FAIL"):
        sys.exit(f"stagger: {args.result} has no verdict")
    if "timing: shift at SS" not in lines:
        sys.exit(f"stagger: {args.result} is not a run in shift at SS")
    groups, shares, share_verdicts, gaps, gap_verdicts, register_gaps, sources = {}, {}, {}, {}, {}, {}, {}
    for line in lines:
        if match := GROUP.match(line):
            groups[int(match.group(1))] = match.groups()[1:]
        elif match := SHARE.match(line):
            shares[int(match.group(1))] = float(match.group(2))
        elif match := SHARE_VERDICT.match(line):
            share_verdicts[int(match.group(2))] = (match.group(1), match.group(3))
        elif match := GAP.match(line):
            gaps[int(match.group(1))] = float(match.group(3))
        elif match := GAP_VERDICT.match(line):
            gap_verdicts[int(match.group(2))] = (match.group(1), match.group(4))
        elif match := REGISTER_GAP.match(line):
            register_gaps[int(match.group(1))] = float(match.group(3))
        elif match := SOURCE.match(line):
            sources[match.group(1)] = (match.group(2), match.group(3))
    count = len(groups)
    expected = set(range(count))
    for name, found in (("group arrivals", groups), ("shares", shares), ("share results", share_verdicts),
                        ("gaps", gaps), ("gap results", gap_verdicts), ("gaps at registers", register_gaps)):
        if count < 2 or set(found) != expected:
            sys.exit(f"stagger: {args.result} gives {name} for groups {sorted(found)}, not 0 to {count - 1}")
    if set(sources) != {"top", "partitions"}:
        sys.exit(f"stagger: {args.result} does not name its netlists and parasitics")

    # Write the report
    arrival_rows = []
    pin_rows = []
    for group in range(count):
        registers, srams, early, early_pin, late, late_pin = groups[group]
        arrival_rows.append([group, f"shift_g{group}", registers, f"{shares[group]:.1f}%", srams,
                             f"{float(early):.1f}", f"{float(late):.1f}", f"{float(late) - float(early):.1f}"])
        pin_rows.append([group, early_pin, late_pin])
    gap_rows = []
    for group in range(count):
        following = (group + 1) % count
        target = f"group {following}" + (", next frame" if following == 0 else "")
        gap_rows.append([f"group {group}", target, f"{gaps[group]:.1f}", f"{register_gaps[group]:.1f}",
                         f"{gap_verdicts[group][0]}, at least {gap_verdicts[group][1]} ps"])
    share_limit = share_verdicts[0][1]
    share_failed = [group for group, (verdict, _) in share_verdicts.items() if verdict != "PASS"]
    text = ["Shift stagger of stettler_ecc", "=============================", ""]
    text += [f"The arrivals are the rising edges of each group's shift clock at SS with the shift",
             f"constraints' 5% OCV, from the flat timing of both routed levels with their",
             f"parasitics ({args.result}, whose verdict is {lines[-1]}).",
             f"Every clock pin of a group counts, the SRAM clock pins of its partitions too.",
             f"A frame is {args.frame:,.0f} ps, so the gap from the last group wraps to group 0 of the",
             f"next frame.", "",
             f"Top: {sources['top'][0]} with {sources['top'][1]}",
             f"Partitions: {sources['partitions'][0]} with {sources['partitions'][1]}", "",
             "Arrivals by group", "-----------------", ""]
    text += table(["group", "clock", "registers", "share", "SRAMs", "earliest (ps)", "latest (ps)", "spread (ps)"],
                  arrival_rows)
    text += ["", f"Every group's share of the registers is at most {share_limit}: "
                 + ("met." if not share_failed else f"missed by groups {share_failed}."), ""]
    text += table(["group", "earliest at", "latest at"], pin_rows)
    text += ["", "Gaps between groups", "-------------------", "",
             "A gap runs from the latest edge of a group to the earliest edge of the next.", ""]
    text += table(["from", "to", "gap (ps)", "registers alone (ps)", "result"], gap_rows)
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    smallest = min(gaps.values())
    print(f"stagger: {count} groups, smallest gap {smallest:.1f} ps, written to {args.output}")


if __name__ == "__main__":
    main()
