#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the bench's chain table."""

import argparse
import json
import re
import sys

CHAIN_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
CHAIN_INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")
CHAIN_GATE = re.compile(r"^N?(AND|OR)\d+x\w*_ASAP7_75t_(R|L|SL)$")


# Split a connection into bit nets, most significant first
def bits_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit for part in split_top(text[1:-1]) for bit in bits_of(part)]
    return [net_name(text)]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    escaped = False
    for char in text:
        if escaped:
            current += char
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        current += char
    if current.strip():
        parts.append(current)
    return parts


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# Write a name as a Verilog identifier, escaped where needed
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


# Read the modules of a flat gate-level netlist
def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    module = None
    for statement in statements(text):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] == "module":
            module = Module(net_name(re.split(r"[\s(]", statement.split(None, 1)[1], 1)[0]))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if words[0] == "endmodule":
            module = None
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, _, high, low, name = declaration.groups()
            name = net_name(name)
            module.ports.append(name)
            module.directions[name] = direction
            module.widths[name] = (int(high), int(low)) if high is not None else None
            continue
        if words[0] in ("wire", "reg", "tri"):
            continue
        if words[0] == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            module.aliases[net_name(target)] = net_name(source)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            sys.exit(f"chains: can't read '{statement[:80]}'")
        master, name, body = instance.groups()
        pins = {}
        for connection in split_top(body):
            pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                continue
            if pin.group(2).strip():
                pins[pin.group(1)] = bits_of(pin.group(2))
        module.instances.append((master, net_name(name), pins))


# Split the text at semicolons outside escaped names
def statements(text):
    current = []
    escaped = False
    for char in text:
        if escaped:
            escaped = not char.isspace()
        elif char == "\\":
            escaped = True
        elif char == ";":
            yield "".join(current).strip()
            current = []
            continue
        current.append(char)


# Read the output pins of every cell model
def read_outputs(path):
    outputs = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^module (\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
            match = re.match(r"^\s*output (\w+);", line)
            if match and module:
                outputs[module].add(match.group(1))
    return outputs


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.cache = {}

    # Map each net of a module to the instance pin that drives it
    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                out_pins = {pin for pin in child.ports if child.directions[pin] == "output"}
            else:
                out_pins = self.outputs.get(master, set())
            for pin, nets in pins.items():
                if pin in out_pins:
                    for index, net in enumerate(nets):
                        drivers[net] = (master, name, pin, len(nets) - 1 - index, pins)
        self.drivers[module.name] = drivers
        return drivers

    # Walk chain bit back from its output port to an input port
    def trace(self, module_name, out_port, bit):
        key = (module_name, out_port, bit)
        if key not in self.cache:
            self.cache[key] = self.walk(module_name, f"{out_port}[{bit}]")
        return self.cache[key]

    # Walk back from a net to the chain's input port
    # A gate on the way (the test mode gating of an output) is passed through
    # the one input that leads on to an input port bit; its other inputs end
    # at the mode pins.
    def walk(self, module_name, net):
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = 0
        inversions = 0
        seen = set()
        last_flop = None
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            head = re.fullmatch(r"(\w+)\[(\d+)\]", net)
            if head and module.directions.get(head.group(1)) == "input":
                return (flops, inversions, head.group(1), int(head.group(2)), last_flop)
            if net in seen or net not in drivers:
                raise ValueError(f"{module_name}: chain stops at net {net} after {flops} flops")
            seen.add(net)
            master, name, pin, index, pins = drivers[net]
            if SCAN_FLOP.match(master) and pin == "QN":
                if last_flop is None:
                    last_flop = [name]
                flops += 1
                inversions += 1
                net = pins["SI"][0]
            elif CHAIN_BUFFER.match(master):
                net = pins["A"][0]
            elif CHAIN_INVERTER.match(master):
                inversions += 1
                net = pins["A"][0]
            elif CHAIN_GATE.match(master):
                found = []
                for input_pin in sorted(pins):
                    if input_pin == pin:
                        continue
                    try:
                        found.append(self.walk(module_name, pins[input_pin][0]))
                    except ValueError:
                        continue
                if len(found) != 1:
                    raise ValueError(f"{module_name}: {len(found)} chain inputs at {master} {name}")
                rest_flops, rest_inversions, port, port_bit, rest_last = found[0]
                inverting = 1 if master.startswith("N") else 0
                if last_flop is None:
                    last_flop = rest_last
                return (flops + rest_flops, inversions + inverting + rest_inversions, port, port_bit, last_flop)
            elif master in self.modules:
                child_flops, child_inversions, child_port, child_bit, child_last = self.trace(master, pin, index)
                if last_flop is None and child_last is not None:
                    last_flop = [name] + child_last
                flops += child_flops
                inversions += child_inversions
                nets = pins.get(child_port)
                if nets is None:
                    raise ValueError(f"{name}: {child_port} is open")
                net = nets[len(nets) - 1 - child_bit]
            else:
                raise ValueError(f"{module_name}: chain reaches {master} {name}/{pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain numbers, such as 0-3 or 0-33, or none for the ties alone")
    parser.add_argument("--driven", default="", help="inputs that the bench drives")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--planted-chain", type=int, help="chain whose last flop the bench may hold stuck")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"chains: no module {args.top}")
    first, last = (int(part) for part in args.chains.split("-")) if args.chains else (0, -1)
    tracer = Tracer(modules, read_outputs(args.cells))

    # Trace every chain
    table = []
    for chain in range(first, last + 1):
        try:
            flops, inversions, port, bit, last_flop = tracer.trace(args.top, "scan_out", chain)
        except ValueError as error:
            sys.exit(f"chains: chain {chain}: {error}")
        if port != "scan_in" or bit != chain:
            sys.exit(f"chains: chain {chain} starts at {port}[{bit}]")
        print(f"chains: chain {chain}: {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}")
        table.append({"chain": chain, "length": flops, "inverted": inversions % 2, "last_flop": last_flop})

    # Write the chain table and the ties of every other input
    top = modules[args.top]
    driven = set(args.driven.split())
    lengths = ", ".join(str(entry["length"]) for entry in table)
    inverted = ", ".join(str(entry["inverted"]) for entry in table)
    ties = " ".join(f".{port}('0)," for port in top.ports
                    if top.directions[port] == "input" and port not in driven)
    with open(args.output, "w") as handle:
        handle.write("// Bench table written from the netlist by scripts/scan_chains.py\n")
        if table:
            handle.write(f"localparam int CHAIN_FIRST = {first};\n")
            handle.write(f"localparam int CHAIN_COUNT = {len(table)};\n")
            handle.write(f"localparam int CHAIN_LONGEST = {max(entry['length'] for entry in table)};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
        if args.planted_chain is not None:
            flop = next(entry["last_flop"] for entry in table if entry["chain"] == args.planted_chain)
            path = ".".join(escaped(part) for part in flop)
            handle.write(f"`define PLANTED_CHAIN {args.planted_chain}\n")
            handle.write(f"`define PLANTED_FLOP dut.{path}\n")
        handle.write(f"`define TIED_INPUTS {ties}\n")
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(table, handle, indent=1)


if __name__ == "__main__":
    main()
