#!/usr/bin/env python3
"""Write the top's scan and MBIST descriptions for chip integration."""

import argparse
import json
import re
import sys

PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_CHAINS = {32: 0, 33: 1}

# SRAMs of one partition in the order of its five MBIST fail bits
PARTITION_SRAMS = [
    ("g_pc[0].u_retry_buffer.u_data.u_sram", "fakeram7_64x256", "sram_retry_data", "pseudo-channel 0 retry data"),
    ("g_pc[0].u_retry_buffer.u_check.u_sram", "fakeram7_64x28", "sram_retry_check", "pseudo-channel 0 retry check"),
    ("g_pc[1].u_retry_buffer.u_data.u_sram", "fakeram7_64x256", "sram_retry_data", "pseudo-channel 1 retry data"),
    ("g_pc[1].u_retry_buffer.u_check.u_sram", "fakeram7_64x28", "sram_retry_check", "pseudo-channel 1 retry check"),
    ("u_error_log.u_sram.u_sram", "fakeram_256x64", "sram_log", "error log"),
]


# Find every SRAM instance of the partition netlist
def sram_instances(netlist):
    text = open(netlist).read()
    found = {}
    for match in re.finditer(r"^\s*(fakeram\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        name = match.group(2)
        found[name[1:] if name.startswith("\\") else name] = match.group(1)
    return found


# Write the chain table with groups, clocks and enables
def write_scan(chains, path):
    by_number = {entry["chain"]: entry for entry in chains}
    expected = list(range(PARTITIONS * PARTITION_CHAINS)) + sorted(TOP_CHAINS)
    missing = [number for number in expected if number not in by_number]
    if missing:
        sys.exit(f"descriptions: chains {missing} are not in the chain table")
    lengths = [by_number[number]["length"] for number in expected]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    with open(path, "w") as handle:
        handle.write("# Scan description of stettler_ecc, written from the routed netlists by\n")
        handle.write("# scripts/write_test_descriptions.py. The test protocol, with the pipelined\n")
        handle.write("# group scan enables and the two-pulse capture window, is in the integration\n")
        handle.write("# notes, section Test.\n")
        handle.write(f"# chains {len(expected)}, longest {max(lengths)}, shortest {min(lengths)}, spread {100 * spread:.1f}%\n")
        handle.write("chain\tscan_in\tscan_out\tlength\tinverted\tgroup\tgroup_clock\tscan_enable\tcells\n")
        for number in expected:
            entry = by_number[number]
            if number in TOP_CHAINS:
                group = TOP_CHAINS[number]
                cells = "top logic"
            else:
                partition = number // PARTITION_CHAINS
                group = partition // 2
                cells = f"u_chan{partition} chain {number % PARTITION_CHAINS}"
            handle.write(f"{number}\tscan_in[{number}]\tscan_out[{number}]\t{entry['length']}\t{entry['inverted']}\t"
                         f"{group}\tshift_g{group}\tgroup {group} registered enable\t{cells}\n")
    print(f"descriptions: {len(expected)} chains, {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")


# Write the SRAM table with partitions, groups and fail bits
def write_mbist(srams, path):
    missing = [name for name, _, _, _ in PARTITION_SRAMS if name not in srams]
    if missing:
        sys.exit(f"descriptions: the partition netlist has no SRAM {missing}")
    rows = 0
    with open(path, "w") as handle:
        handle.write("# MBIST description of stettler_ecc, written from the partition's routed netlist\n")
        handle.write("# by scripts/write_test_descriptions.py. March C- over 256 addresses from the\n")
        handle.write("# TAP (MBIST_START 0100, MBIST_STATUS 0101), as the integration notes give it;\n")
        handle.write("# status bit 2 + n is fail bit n.\n")
        handle.write("fail_bit\tstatus_bit\tinstance\tmacro\twrapper\tgroup\tstore\n")
        for partition in range(PARTITIONS):
            for index, (name, macro, wrapper, store) in enumerate(PARTITION_SRAMS):
                if srams[name] != macro:
                    sys.exit(f"descriptions: {name} is a {srams[name]}, not a {macro}")
                bit = len(PARTITION_SRAMS) * partition + index
                handle.write(f"{bit}\t{bit + 2}\tu_chan{partition}/{name}\t{macro}\t{wrapper}\t{partition // 2}\t{store}\n")
                rows += 1
    print(f"descriptions: {rows} SRAMs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain table of the scan check (JSON)")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--mbist", required=True)
    args = parser.parse_args()

    # Read the traced chains and the SRAMs
    with open(args.chains) as handle:
        chains = json.load(handle)
    srams = sram_instances(args.partition_netlist)

    # Write both descriptions
    write_scan(chains, args.scan)
    write_mbist(srams, args.mbist)


if __name__ == "__main__":
    main()
