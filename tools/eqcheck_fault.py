#!/usr/bin/env python3
"""Swap two input pins of one gate in a netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="AO21x1_ASAP7_75t_",
                        help="start of the cell name to take the first instance of")
    parser.add_argument("--pins", nargs=2, default=["A1", "B"])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the first instance of the cell
    instance = re.compile(r"^\s*(" + re.escape(args.cell) + r"\S*)\s+(\S+)\s*\((.*?)\);",
                          re.MULTILINE | re.DOTALL)
    match = instance.search(text)
    if match is None:
        sys.exit(f"no instance of {args.cell}* in {args.netlist}")
    cell, name, body = match.group(1), match.group(2), match.group(3)

    # Exchange the nets on the two pins
    nets = {}
    for pin in args.pins:
        connection = re.search(r"\." + pin + r"\(([^()]*)\)", body)
        if connection is None:
            sys.exit(f"{name} ({cell}) has no pin {pin}")
        nets[pin] = connection.group(1)
    first, second = args.pins
    if nets[first] == nets[second]:
        sys.exit(f"{name} ({cell}) has the same net on {first} and {second}")
    swapped = re.sub(r"\.(" + first + "|" + second + r")\(([^()]*)\)",
                     lambda pin: "." + pin.group(1) + "(" + nets[second if pin.group(1) == first else first] + ")",
                     body)

    with open(args.output, "w") as handle:
        handle.write(text[:match.start(3)] + swapped + text[match.end(3):])
    print(f"Swapped {first} ({nets[first]}) and {second} ({nets[second]}) of {name} ({cell})")


if __name__ == "__main__":
    main()
