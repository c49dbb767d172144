#!/usr/bin/env python3
"""Netlist copy with a broken scan chain"""

import argparse
import sys

from chains import trace
from netlist import Netlist, replace_net, spell


def own_chains(netlist):
    """Member flops of each chain that has flops of this level."""
    found = {}
    for chain in netlist.ports.get("scan_in", []):
        members = []
        trace(netlist, chain, {c: (0, 0) for c in range(4)}, members)
        if members:
            found[chain] = members
    return found


def swap(netlist, text):
    chains = own_chains(netlist)
    first, second = sorted(chains)[:2]
    flop_a = chains[first][10]
    flop_b = chains[second][len(chains[second]) // 2]
    net_a = netlist.instances[flop_a][1]["SI"]
    net_b = netlist.instances[flop_b][1]["SI"]
    text = replace_net(text, flop_a, net_a, "@@SCAN_A@@")
    text = replace_net(text, flop_b, net_b, spell(net_a))
    text = text.replace("@@SCAN_A@@", spell(net_b))
    print(f"break_chain: {flop_a} (chain {first}, flop 11) and {flop_b} "
          f"(chain {second}, flop {len(chains[second]) // 2 + 1}) exchange scan inputs")
    return text


def cross(netlist, text, instance):
    pins = netlist.instances[instance][1]
    net_0 = pins["scan_in[0]"]
    net_1 = pins["scan_in[1]"]
    text = replace_net(text, instance, net_0, "@@SCAN_0@@")
    text = replace_net(text, instance, net_1, spell(net_0))
    text = text.replace("@@SCAN_0@@", spell(net_1))
    print(f"break_chain: {instance} scan_in[0] and scan_in[1] exchanged")
    return text


def tie_off(netlist, text):
    chains = own_chains(netlist)
    chain = sorted(chains)[0]
    flop = chains[chain][len(chains[chain]) // 2]
    text = replace_net(text, flop, netlist.instances[flop][1]["SI"], "1'b0")
    print(f"break_chain: {flop} (chain {chain}, flop {len(chains[chain]) // 2 + 1}) has its scan input tied low")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=("swap", "cross", "open"), default="swap",
                        help="swap: two flops of different chains exchange scan inputs; "
                        "cross: a partition instance gets scan_in[0] and scan_in[1] crossed; "
                        "open: a flop in the middle of a chain has its scan input tied low")
    parser.add_argument("--instance", default="u_partition_2", help="partition instance for cross")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    if arguments.mode == "swap":
        text = swap(netlist, netlist.text)
    elif arguments.mode == "cross":
        text = cross(netlist, netlist.text, arguments.instance)
    else:
        text = tie_off(netlist, netlist.text)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
