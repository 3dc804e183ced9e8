#!/usr/bin/env python3
"""Check the scan and MBIST descriptions against the simulations of the netlists."""

import argparse
import json
import re
import sys

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failures += not passed


# Read a description's table below its comments
def read_table(path, columns):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#") and line.strip()]
    if not lines or lines[0].split("\t") != columns:
        raise ValueError(f"{path} has no header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise ValueError(f"{path}: table line {number} has {len(fields)} fields, not {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


# Read a check's result lines and require its verdict
def read_result(path, verdict):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != verdict:
        raise ValueError(f"{path} does not end with {verdict}")
    return lines


def integer(text, what):
    if not re.fullmatch(r"\d+", text):
        raise ValueError(f"{what} '{text}' is not a number")
    return int(text)


# Compare the scan description with the shift simulation and its chain table
def check_scan(description, simulation, chains):
    rows = read_table(description, ["chain", "scan_in", "scan_out", "length", "inverted", "group",
                                    "group_clock", "scan_enable", "cells"])
    lines = read_result(simulation, "CHECK PASS")
    with open(chains) as handle:
        table = {entry["chain"]: entry for entry in json.load(handle)}
    header = next((re.match(r"^scan: (\d+) chains, longest (\d+) flops", line) for line in lines
                   if re.match(r"^scan: \d+ chains", line)), None)
    if header is None:
        raise ValueError(f"{simulation} gives no chain count")
    simulated = {}
    for line in lines:
        match = re.match(r"^PASS chain (\d+): (\d+) flops, inverting (\d)", line)
        if match:
            simulated[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    print(f"check: {len(rows)} chains described, {header.group(1)} simulated, {len(table)} in the chain table")

    # Chain count
    count = int(header.group(1))
    result("chain count", len(rows) == count == len(simulated) == len(table),
           f"{len(rows)} described, {count} in the bench, {len(simulated)} shifted, {len(table)} traced")

    # Each chain's ports, length, polarity and partition
    described = set()
    wrong_before = failures
    for row in rows:
        number = integer(row["chain"], "chain")
        described.add(number)
        name = f"chain {number}"
        if number not in simulated:
            result(name, False, "not shifted by the simulation")
            continue
        length, inverted = simulated[number]
        traced = table.get(number)
        if traced is None:
            result(name, False, "not in the chain table")
            continue
        problems = []
        if integer(row["length"], f"{name} length") != length:
            problems.append(f"length {row['length']} in the description, {length} in the simulation")
        if traced["length"] != length:
            problems.append(f"length {traced['length']} in the chain table, {length} in the simulation")
        if integer(row["inverted"], f"{name} polarity") != inverted:
            problems.append(f"inverting {row['inverted']} in the description, {inverted} in the simulation")
        if row["scan_in"] != f"scan_in[{number}]" or row["scan_out"] != f"scan_out[{number}]":
            problems.append(f"ports {row['scan_in']} and {row['scan_out']}, the simulation shifts "
                            f"scan_in[{number}] to scan_out[{number}]")
        group = integer(row["group"], f"{name} group")
        if row["group_clock"] != f"shift_g{group}":
            problems.append(f"group {group} with clock {row['group_clock']}")
        partition = re.fullmatch(r"u_chan(\d+) chain \d+", row["cells"])
        last = traced["last_flop"][0]
        if partition:
            if last != f"u_chan{partition.group(1)}":
                problems.append(f"cells of u_chan{partition.group(1)}, the traced chain ends in {last}")
            if group != int(partition.group(1)) // 2:
                problems.append(f"group {group} for partition {partition.group(1)}")
        elif last.startswith("u_chan"):
            problems.append(f"cells '{row['cells']}', the traced chain ends in {last}")
        if problems:
            result(name, False, "; ".join(problems))
    wrong = failures - wrong_before
    result("chain rows", wrong == 0, f"{len(rows) - wrong} of {len(rows)} rows match the simulation")
    missing = sorted(set(simulated) - described)
    result("chains described", not missing, f"{len(described)} described, missing {missing or 'none'}")

    # Longest and shortest chain in the comment line
    figures = dict(re.findall(r"^FIGURE scan_chain_(longest|shortest) (\d+)$", "\n".join(lines), re.M))
    with open(description) as handle:
        summary = re.search(r"longest (\d+), shortest (\d+)", handle.read())
    result("chain summary", summary is not None and figures.get("longest") == summary.group(1)
           and figures.get("shortest") == summary.group(2),
           f"longest and shortest {' and '.join(summary.groups()) if summary else 'not given'} in the description, "
           f"{figures.get('longest')} and {figures.get('shortest')} in the simulation")
    print(f"FIGURE descriptions_chains {len(rows)}")


# Compare the MBIST description with the MBIST simulation, its netlists and the stuck SRAM run
def check_mbist(description, simulation, fault, bench):
    rows = read_table(description, ["fail_bit", "status_bit", "instance", "macro", "wrapper", "group", "store"])
    lines = read_result(simulation, "CHECK PASS")
    partitions = {}
    for line in lines:
        match = re.match(r"^PASS u_chan(\d+): fail bits ([01]+)$", line)
        if match:
            partitions[int(match.group(1))] = len(match.group(2))
    macros = next((int(line.split()[-1]) for line in lines if line.startswith("FIGURE mbist_macros_passed ")), None)
    netlists = next((line.split(" for ", 1)[1].split() for line in lines
                     if line.startswith("bench: cell models and tables for ")), None)
    if not partitions or macros is None or not netlists:
        raise ValueError(f"{simulation} gives no partitions, macro count or netlists")
    per_partition = set(partitions.values())
    if len(per_partition) != 1:
        raise ValueError(f"{simulation} gives partitions of {sorted(per_partition)} fail bits")
    width = per_partition.pop()
    print(f"check: {len(rows)} SRAMs described, {len(partitions)} partitions of {width} simulated on {' '.join(netlists)}")

    # SRAM count
    simulated = width * len(partitions)
    result("SRAM count", len(rows) == simulated == macros,
           f"{len(rows)} described, {simulated} fail bits and {macros} SRAMs passed in the simulation")

    # Instances and macros of the simulated netlists
    instances = {}
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^module (\S+?)\s*\((.*?)^endmodule", text, re.M | re.S):
            for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", module.group(2), re.M):
                instances.setdefault(module.group(1), {})[name.lstrip("\\")] = master
    top = instances.get("stettler_ecc", {})
    partition_srams = {name: master for name, master in instances.get("ecc_channel", {}).items()
                       if master.startswith("fakeram")}
    print(f"check: the netlists hold {sum(master == 'ecc_channel' for master in top.values())} partitions "
          f"with {len(partition_srams)} SRAMs each")

    # Each SRAM's fail bit, status bit, partition, group and macro
    wrong_before = failures
    bits = set()
    named = set()
    for row in rows:
        bit = integer(row["fail_bit"], "fail bit")
        bits.add(bit)
        name = f"fail bit {bit}"
        problems = []
        partition = bit // width
        match = re.fullmatch(r"u_chan(\d+)/(\S+)", row["instance"])
        if not match:
            result(name, False, f"instance '{row['instance']}' is not in a partition")
            continue
        named.add(row["instance"])
        if int(match.group(1)) != partition:
            problems.append(f"{row['instance']}, but the simulation reads bit {bit} in u_chan{partition}")
        if integer(row["status_bit"], f"{name} status bit") != bit + 2:
            problems.append(f"status bit {row['status_bit']}, the simulation reads {bit + 2}")
        if integer(row["group"], f"{name} group") != int(match.group(1)) // 2:
            problems.append(f"group {row['group']} for u_chan{match.group(1)}")
        if top.get(f"u_chan{match.group(1)}") != "ecc_channel":
            problems.append(f"the simulated top has no partition u_chan{match.group(1)}")
        master = partition_srams.get(match.group(2))
        if master != row["macro"]:
            problems.append(f"the simulated partition has {master or 'no SRAM'} at {match.group(2)}, "
                            f"not {row['macro']}")
        if problems:
            result(name, False, "; ".join(problems))
    wrong = failures - wrong_before
    result("SRAM rows", wrong == 0, f"{len(rows) - wrong} of {len(rows)} rows match the simulation")
    result("fail bits", bits == set(range(simulated)),
           f"{len(bits)} distinct of {len(rows)} rows, the simulation reads bits 0 to {simulated - 1}")
    result("SRAM names", len(named) == len(rows) and len(partition_srams) == width,
           f"{len(named)} distinct instances, {len(partition_srams)} SRAMs in the partition for {width} fail bits")

    # Fail bit of the SRAM that the stuck SRAM run holds
    with open(bench) as handle:
        forced = re.search(r"force dut\.(u_chan\d+)\.\\?(\S+)\s*\.\w+\[\d+\]", handle.read())
    fault_lines = read_result(fault, "CHECK FAIL")
    flagged = [(int(partition), field) for partition, field
               in re.findall(r"^FAIL u_chan(\d+): fail bits ([01]+), expected 0+$", "\n".join(fault_lines), re.M)]
    if forced is None or len(flagged) != 1 or flagged[0][1].count("1") != 1:
        raise ValueError(f"{fault} and {bench} give no single stuck SRAM and fail bit")
    partition, field = flagged[0]
    bit = width * partition + field[::-1].index("1")
    instance = f"{forced.group(1)}/{forced.group(2)}"
    row = next((row for row in rows if row["fail_bit"] == str(bit)), None)
    result("stuck SRAM", row is not None and row["instance"] == instance,
           f"{instance} held stuck sets fail bit {bit}, described as {row['instance'] if row else 'nothing'}")
    print(f"FIGURE descriptions_srams {len(rows)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scan", required=True, help="scan description")
    parser.add_argument("--scan-result", required=True, help="result of the scan shift check")
    parser.add_argument("--chains", required=True, help="chain table of the scan shift check")
    parser.add_argument("--mbist", required=True, help="MBIST description")
    parser.add_argument("--mbist-result", required=True, help="result of the MBIST check")
    parser.add_argument("--mbist-fault", required=True, help="result of the MBIST check with a stuck SRAM")
    parser.add_argument("--mbist-bench", required=True, help="MBIST bench, which names the stuck SRAM")
    args = parser.parse_args()

    for name, run in (("scan description", lambda: check_scan(args.scan, args.scan_result, args.chains)),
                      ("MBIST description", lambda: check_mbist(args.mbist, args.mbist_result, args.mbist_fault,
                                                                args.mbist_bench))):
        print(f"check: {name}")
        try:
            run()
        except (OSError, ValueError, KeyError, IndexError, TypeError, json.JSONDecodeError) as error:
            result(name, False, str(error))
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
