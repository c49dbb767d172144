#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import re
import sys

from netlist import Netlist

STITCH_PARTITION = re.compile(r"^Chain (\d+): (\d+) flops")
STITCH_SLICE = re.compile(r"^Chain scan_in\[(\d+)\] to scan_out\[(\d+)\]: (\d+) flops")
CHAINS_PER_PARTITION = 4


def kind(master):
    if master == "assign" or re.match(r"(BUF|HB\d)", master):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith("SDF"):
        return "flop"
    if master == "hll_partition":
        return "partition"
    return None


def next_elements(netlist, net, output_ports):
    """Chain elements that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in output_ports:
            found.append(("port", current, None, inverted))
        for instance, pin in netlist.loads.get(current, []):
            master, pins = netlist.instances[instance]
            role = kind(master)
            if role in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                stack.append((pins["Y"], inverted ^ (role == "inverter")))
            elif role == "flop" and pin == "SI":
                found.append(("flop", instance, pin, inverted))
            elif role == "partition" and pin.startswith("scan_in["):
                found.append(("partition", instance, pin, inverted))
    return found


def trace(netlist, chain, partition_chains, members=None):
    """Follow one chain; return (own flops, length, inverted, problem)."""
    output_ports = {f"scan_out[{bit}]" for bit in netlist.ports.get("scan_out", [])}
    net = f"scan_in[{chain}]"
    own = 0
    flops = 0
    inverted = 0
    visited = set()
    while True:
        elements = next_elements(netlist, net, output_ports)
        if len(elements) != 1:
            names = ", ".join(f"{name}/{pin}" if pin else name for _, name, pin, _ in elements) or "nothing"
            return own, flops, None, f"net {net} after {flops} flops reaches {names}"
        role, name, pin, path_inverted = elements[0]
        inverted ^= path_inverted
        if role == "port":
            if name != f"scan_out[{chain}]":
                return own, flops, None, f"ends at {name} after {flops} flops"
            return own, flops, inverted, None
        if name in visited:
            return own, flops, None, f"loops back to {name}"
        visited.add(name)
        master, pins = netlist.instances[name]
        if role == "flop":
            if members is not None:
                members.append(name)
            own += 1
            flops += 1
            inverted ^= 1 if "QN" in pins else 0
            net = pins.get("QN", pins.get("Q"))
        else:
            expected = f"u_partition_{chain // CHAINS_PER_PARTITION}"
            inner = int(pin[len("scan_in["):-1])
            if name != expected or inner != chain % CHAINS_PER_PARTITION:
                return own, flops, None, f"enters {name}/{pin}, where {expected}/scan_in[{chain % CHAINS_PER_PARTITION}] was expected"
            if partition_chains.get(inner, (0, -1))[1] < 0:
                return own, flops, None, f"partition chain {inner} of {name} is not traced"
            length, polarity = partition_chains[inner]
            flops += length
            inverted ^= polarity
            net = pins.get(f"scan_out[{inner}]")
        if net is None:
            return own, flops, None, f"{name} has no scan output connected"


def stitch_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_PARTITION.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
                continue
            match = STITCH_SLICE.match(line)
            if match and match.group(1) == match.group(2):
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def read_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                chain, length, polarity = (int(field) for field in line.split())
                table[chain] = (length, polarity)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", required=True, help="log of the stitching step")
    parser.add_argument("--partition-table", help="chain table of the partition, for the slice")
    parser.add_argument("--table", required=True, help="chain table to write")
    arguments = parser.parse_args()

    print(f"chains: reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist)
        stitched = stitch_lengths(arguments.stitch_log)
        partition_chains = read_table(arguments.partition_table) if arguments.partition_table else {}
    except (OSError, SyntaxError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    chains = netlist.ports.get("scan_in", [])
    if not chains or len(netlist.ports.get("scan_out", [])) != len(chains):
        print("FAIL: no scan_in and scan_out ports of equal width")
        return 1

    # Take the lengths from the stitch report, those of partition chains from
    # the partition's table, and the polarity from the trace
    expected = {}
    partitions = sum(1 for master, _ in netlist.instances.values() if kind(master) == "partition")
    for chain in sorted(chains):
        if chain in stitched:
            expected[chain] = stitched[chain]
        elif partition_chains and chain < partitions * CHAINS_PER_PARTITION:
            expected[chain] = partition_chains[chain % CHAINS_PER_PARTITION][0]

    problems = 0
    flop_count = sum(1 for master, _ in netlist.instances.values() if kind(master) == "flop")
    traced_flops = 0
    # Write one line a chain for the bench, with -1 for a polarity not traced
    with open(arguments.table, "w") as table:
        table.write("# chain length invert\n")
        for chain in sorted(chains):
            own, flops, inverted, problem = trace(netlist, chain, partition_chains)
            traced_flops += own
            length = expected.get(chain)
            if length is None:
                problem = problem or "not in the stitch report"
            elif problem is None and flops != length:
                problem = f"{flops} flops traced, {length} in the stitch report"
            if problem:
                problems += 1
                print(f"chain {chain}: {problem}")
            else:
                print(f"chain {chain}: {flops} flops, {'inverting' if inverted else 'not inverting'}")
            table.write(f"{chain} {length if length is not None else flops} {-1 if inverted is None else inverted}\n")

    print(f"chains: {traced_flops} of {flop_count} scan flops of {netlist.top} in chains")
    print(f"chains: wrote {arguments.table}")
    if problems:
        print(f"FAIL: {problems} of {len(chains)} chains differ from the stitch report or cannot be traced")
        return 1
    if traced_flops != flop_count:
        print(f"FAIL: {flop_count - traced_flops} scan flops are in no chain")
        return 1
    print(f"PASS: {len(chains)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
