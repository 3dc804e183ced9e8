#!/usr/bin/env python3
"""Plant a fault in a copy of a layout, netlist or parasitics file."""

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


# Move one port of a DEF along x
# The DEF may write the port's bus brackets escaped or bare.
def move_pin(text, args):
    name = re.escape(args.name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    pattern = re.compile(rf"^(\s*- {name} \+ NET [^;]*?(?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no placed port {args.name}")
    x = int(match.group(2)) + args.dx
    print(f"plant: port {args.name} moved from x {match.group(2)} to {x}")
    return text[:match.start(2)] + str(x) + text[match.end(2):]


# Find the net on a pin of an instance in a netlist, given as INSTANCE/PIN
def net_of(netlist, pin_path):
    instance, pin = pin_path.rsplit("/", 1)
    with open(netlist) as handle:
        text = handle.read()
    head = re.search(rf"^\s*\S+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if not head:
        sys.exit(f"plant: no instance {instance} in {netlist}")
    end = text.index(");", head.end())
    connection = re.search(rf"\.{re.escape(pin)}\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)", text[head.end():end])
    if not connection:
        sys.exit(f"plant: no connection on {pin_path}")
    return connection.group(1).strip().lstrip("\\")


# Scale every capacitance of one net of a SPEF file
def scale_net(text, args):
    net = args.net or net_of(args.netlist, args.net_of)
    spef_name = re.sub(r"([\[\]./$])", r"\\\1", net)
    index = re.search(rf"^(\*\d+) {re.escape(spef_name)}$", text, re.M)
    key = index.group(1) if index else spef_name
    section = re.search(rf"^\*D_NET {re.escape(key)} (\S+)\n(.*?)^\*END$", text, re.M | re.S)
    if not section:
        sys.exit(f"plant: no net {net} in the parasitics")
    body = section.group(2)
    caps = re.search(r"^\*CAP\n(.*?)(?=^\*RES)", body, re.M | re.S)
    lines = []
    for line in caps.group(1).splitlines(keepends=True):
        fields = line.split()
        if fields:
            fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
            line = " ".join(fields) + "\n"
        lines.append(line)
    body = body[:caps.start(1)] + "".join(lines) + body[caps.end(1):]
    total = float(section.group(1)) * args.factor
    print(f"plant: net {net} ({key}) loaded with {args.factor:g} times its capacitance, {total:.4g} pF")
    return text[:section.start()] + f"*D_NET {key} {total:.6g}\n" + body + text[section.end(2):]


# Drop the feed points of one rail east of a place from a bump list
def drop_sources(text, args):
    block = re.search(rf"^sources\.{args.rail} = \[\n(.*?)^\]", text, re.M | re.S)
    if not block:
        sys.exit(f"plant: no {args.rail} sources")
    kept = [line for line in block.group(1).splitlines(keepends=True)
            if float(re.search(r"\[\"\w+\", ([-0-9.]+),", line).group(1)) < args.below_x]
    print(f"plant: {len(kept)} of {len(block.group(1).splitlines())} {args.rail} feed points kept, "
          f"those west of x {args.below_x:g} um")
    return text[:block.start(1)] + "".join(kept) + text[block.end(1):]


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
    pin = commands.add_parser("pin")
    pin.add_argument("--name", required=True)
    pin.add_argument("--dx", type=int, required=True)
    pin.set_defaults(rewrite=move_pin)
    spef = commands.add_parser("spef")
    spef.add_argument("--net")
    spef.add_argument("--net-of", help="INSTANCE/PIN whose net is loaded, found in --netlist")
    spef.add_argument("--netlist")
    spef.add_argument("--factor", type=float, required=True)
    spef.set_defaults(rewrite=scale_net)
    sources = commands.add_parser("sources")
    sources.add_argument("--rail", required=True)
    sources.add_argument("--below-x", type=float, required=True)
    sources.set_defaults(rewrite=drop_sources)
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()

    # Rewrite a netlist or parasitics file as a whole
    if hasattr(args, "rewrite"):
        with open(args.target, "w") as handle:
            handle.write(args.rewrite(text, args))
        return

    # Rewrite the components and their count
    head, count, body, tail = split_components(text)
    body, added = args.plant(body, args)
    with open(args.target, "w") as handle:
        handle.write(f"{head}COMPONENTS {count + added} ;\n{body}{tail}")


if __name__ == "__main__":
    main()
