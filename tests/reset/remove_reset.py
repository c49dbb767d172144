#!/usr/bin/env python3
"""Netlist copy without the reset of one output flop"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))

from netlist import OUTPUT_PINS, Netlist, replace_net  # noqa: E402

CONE_DEPTH = 4


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_buffer(master):
    return master == "assign" or master.startswith(("BUF", "HB", "INV"))


def reset_nets(netlist, port):
    """Nets that carry the reset through buffers and inverters, with their active level."""
    found = {port: 0}
    stack = [port]
    while stack:
        net = stack.pop()
        for instance, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[instance]
            if is_buffer(master) and pin == "A" and "Y" in pins and pins["Y"] not in found:
                found[pins["Y"]] = found[net] ^ master.startswith("INV")
                stack.append(pins["Y"])
    return found


def output_flop(netlist, drivers, port):
    """Nearest flop in the fan-in of an output."""
    frontier = [port]
    seen = set()
    for _ in range(CONE_DEPTH):
        following = []
        for net in frontier:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            instance, _ = drivers[net]
            master, pins = netlist.instances[instance]
            if is_flop(master):
                return instance
            following += [source for pin, source in pins.items() if pin not in OUTPUT_PINS]
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="init_done", help="output whose flop loses its reset")
    parser.add_argument("--reset", default="rst_n", help="active-low reset port")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    drivers = netlist.drivers()
    flop = output_flop(netlist, drivers, arguments.port)
    if flop is None:
        print(f"remove_reset: no flop drives {arguments.port}")
        return 1
    resets = reset_nets(netlist, arguments.reset)

    # Tie the reset inputs of the gates in the flop's data cone
    text = netlist.text
    tied = []
    frontier = [netlist.instances[flop][1]["D"]]
    seen = set()
    for _ in range(CONE_DEPTH):
        following = []
        for net in frontier:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            instance, _ = drivers[net]
            master, pins = netlist.instances[instance]
            if is_flop(master):
                continue
            for pin, source in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if source in resets:
                    inactive = "1'b0" if resets[source] else "1'b1"
                    text = replace_net(text, instance, source, inactive)
                    tied.append(f"{instance}/{pin}")
                else:
                    following.append(source)
        frontier = following
    if not tied:
        print(f"remove_reset: no reset input found in the cone of {flop}")
        return 1
    print(f"remove_reset: {flop} drives {arguments.port}; reset tied inactive at {', '.join(tied)}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
