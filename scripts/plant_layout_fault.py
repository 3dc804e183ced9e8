#!/usr/bin/env python3
"""Plant a layout fault in a copy of a DEF file."""

import argparse
import re
import sys


# Split a DEF into the text before, inside and after its COMPONENTS section
def split_components(text):
    start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = re.search(r"^END COMPONENTS\n", text, re.M)
    if not start or not end:
        sys.exit("plant: no COMPONENTS section")
    return text[:start.start()], int(start.group(1)), text[start.end():end.start()], text[end.start():]


def make_slvt(body, args):
    changed = re.subn(r"^(\s+- \S+ \S+_ASAP7_75t_)(?:R|L)(?= )", r"\1SL", body, flags=re.M)
    print(f"plant: {changed[1]} cells moved to SLVT")
    return changed[0], 0


def add_cells(body, args):
    rows = args.rows
    lines = []
    for index in range(args.count):
        x = args.x + (index % rows) * args.step
        y = args.y + (index // rows) * args.step
        lines.append(f"    - {args.prefix}{index} {args.master} + PLACED ( {x} {y} ) N ;\n")
    print(f"plant: {args.count} unconnected {args.master} added as {args.prefix}<N>")
    return body + "".join(lines), args.count


def move_instance(body, args):
    pattern = re.compile(rf"^(\s+- {re.escape(args.instance)} \S+ .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)", re.M | re.S)
    match = pattern.search(body)
    if not match:
        sys.exit(f"plant: no placed instance {args.instance}")
    x = int(match.group(2)) + args.dx
    print(f"plant: {args.instance} moved from x {match.group(2)} to {x}")
    return body[:match.start(2)] + str(x) + body[match.end(2):], 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    commands = parser.add_subparsers(dest="fault", required=True)
    commands.add_parser("slvt").set_defaults(plant=make_slvt)
    cells = commands.add_parser("cells")
    cells.add_argument("--prefix", required=True)
    cells.add_argument("--master", required=True)
    cells.add_argument("--count", type=int, required=True)
    cells.add_argument("--x", type=int, default=540)
    cells.add_argument("--y", type=int, default=540)
    cells.add_argument("--step", type=int, default=270)
    cells.add_argument("--rows", type=int, default=100)
    cells.set_defaults(plant=add_cells)
    move = commands.add_parser("move")
    move.add_argument("--instance", required=True)
    move.add_argument("--dx", type=int, required=True)
    move.set_defaults(plant=move_instance)
    args = parser.parse_args()

    # Rewrite the components and their count
    with open(args.source) as handle:
        text = handle.read()
    head, count, body, tail = split_components(text)
    body, added = args.plant(body, args)
    with open(args.target, "w") as handle:
        handle.write(f"{head}COMPONENTS {count + added} ;\n{body}{tail}")


if __name__ == "__main__":
    main()
