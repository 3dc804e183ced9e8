#!/usr/bin/env python3
"""Write simulation models of the kit's cells from their Liberty functions."""

import argparse
import glob
import gzip
import os
import re
import sys

# Liberty families and thresholds that the netlists may use
FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")

# Cells with layout only, which have no timing view
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TAPCELL_WITH_FILLER)\w*_ASAP7_75t_(R|L|SL)$")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read every cell's pins, functions and state groups
def read_liberty(path, cells):
    stack = []
    cell = None
    group = None
    with open_text(path) as handle:
        for raw in handle:
            line = raw.strip()
            opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", line)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": False}
                    cells.setdefault(name, cell)
                elif cell is not None and len(stack) == 3 and kind == "pin":
                    group = cell["pins"].setdefault(name, {})
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch"):
                    group = {"variables": [part.strip() for part in name.split(",")]}
                    cell[kind] = group
                elif len(stack) > 3:
                    pass
                else:
                    group = None
                if line.endswith("}"):
                    stack.pop()
                continue
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    if len(stack) == 2:
                        group = None
            if "}" in line:
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if not attribute or cell is None:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["icg"] = value
            elif group is not None and len(stack) == 3:
                group[key] = value


# Turn a Liberty function into a Verilog expression
def expression(text):
    if not re.fullmatch(r"[\w\s()!*+^&|']*", text):
        raise ValueError(f"unsupported function '{text}'")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in text.replace("1'b", ""):
        raise ValueError(f"postfix inversion in '{text}'")
    return text


# Return the event and condition of an asynchronous control
def async_control(text):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        raise ValueError(f"unsupported control '{text}'")
    inverted, pin = match.groups()
    return (f"negedge {pin}", f"~{pin}") if inverted else (f"posedge {pin}", pin)


def model(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, info in pins.items() if info.get("direction") == "input")
    outputs = sorted(pin for pin, info in pins.items() if info.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    for pin in outputs:
        lines.append(f"  output {pin};")
    for pin in inputs:
        lines.append(f"  input {pin};")

    # Clock gate: latch open while the clock is low
    if cell["icg"]:
        enable = [pin for pin, info in pins.items() if info.get("clock_gate_enable_pin") == "true"]
        test = [pin for pin, info in pins.items() if info.get("clock_gate_test_pin") == "true"]
        clock = [pin for pin, info in pins.items() if info.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, info in pins.items() if info.get("clock_gate_out_pin") == "true"]
        if cell["icg"] != "latch_posedge_precontrol" or len(enable) != 1 or len(clock) != 1 or len(gated) != 1:
            raise ValueError(f"{name}: unsupported clock gate")
        opened = " | ".join(enable + test)
        lines += [
            "  reg IQ;",
            "  always_latch begin",
            f"    if (!{clock[0]}) IQ = {opened};",
            "  end",
            f"  assign {gated[0]} = {clock[0]} & IQ;",
        ]
    elif cell["ff"]:
        flop = cell["ff"]
        state = flop["variables"][0]
        events = [f"posedge {flop['clocked_on']}"]
        branches = []
        if "clear" in flop:
            event, condition = async_control(flop["clear"])
            events.append(event)
            branches.append((condition, "1'b0"))
        if "preset" in flop:
            event, condition = async_control(flop["preset"])
            events.append(event)
            branches.append((condition, "1'b1"))
        if not re.fullmatch(r"\w+", flop["clocked_on"]):
            raise ValueError(f"{name}: clock '{flop['clocked_on']}'")
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        body = f"{state} <= {expression(flop['next_state'])};"
        lines.append(f"    else {body}" if branches else f"    {body}")
        lines.append("  end")
    elif cell["latch"]:
        raise ValueError(f"{name}: latches are not modelled")
    for pin in outputs:
        if cell["icg"]:
            continue
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Collect the cell masters that the netlists instantiate
def used_masters(netlists):
    masters = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the slow corner's views of every family and threshold
    cells = {}
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            found = glob.glob(os.path.join(args.liberty_dir, f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"cell models: no {family} {threshold} view in {args.liberty_dir}")
            for path in sorted(found):
                read_liberty(path, cells)
    print(f"cell models: {len(cells)} cells read")

    # Write a model of each used master
    masters = used_masters(args.netlists)
    text = ["// Cell models written from the kit's Liberty functions by scripts/cell_models.py", "",
            "`timescale 1ns / 1ps", ""]
    missing = []
    for master in sorted(masters):
        if master in cells:
            try:
                text.append(model(cells[master]))
            except ValueError as error:
                sys.exit(f"cell models: {error}")
        elif PHYSICAL.match(master):
            text.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
        text.append("")
    if missing:
        sys.exit(f"cell models: no view of {', '.join(missing)}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"cell models: {len(masters)} masters written to {args.output}")


if __name__ == "__main__":
    main()
