#!/usr/bin/env python3
# Faulty clock check inputs

import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")


def shift_report(source, target, shift):
    # Move the mean of every flops row
    count = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            match = re.match(r"^(flops\s+\d+\s+\S+\s+\S+)(\s+[-0-9.]+)$", line.rstrip("\n"))
            if match:
                mean = float(match.group(2)) + shift
                line = match.group(1) + f"{mean:.1f}".rjust(len(match.group(2))) + "\n"
                count += 1
            lines.append(line)
    if not count:
        sys.exit(f"no flops row in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"  {count} flops rows moved by {shift:+g} ps in {target}")


def read_nets(lines):
    # Map each net to its name, line range, driver cell and flop loads
    names = {}
    nets = []
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            section = "names"
        elif words[0] == "*PORTS":
            section = "ports"
        elif words[0] == "*D_NET":
            section = "net"
            nets.append({"id": words[1], "start": number, "end": None, "driver": None, "flops": 0, "others": 0})
        elif words[0] == "*CONN":
            section = "conn"
        elif words[0] in ("*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            nets[-1]["end"] = number
            section = None
        elif section == "names" and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        elif section == "conn" and words[0] == "*I" and "*D" in words:
            cell = words[words.index("*D") + 1]
            if words[2] == "O":
                nets[-1]["driver"] = cell
            elif FLOP.match(cell) and words[1].endswith(":CLK"):
                nets[-1]["flops"] += 1
            else:
                nets[-1]["others"] += 1
    return names, nets


def slow_net(source, target, factor):
    # Pick the buffered clock net with the most flops, up to 60, and nothing else on it
    with open(source) as handle:
        lines = handle.readlines()
    names, nets = read_nets(lines)
    candidates = [net for net in nets
                  if net["driver"] and net["driver"].startswith("BUF") and net["others"] == 0
                  and 20 <= net["flops"] <= 60 and net["end"] is not None]
    if not candidates:
        sys.exit(f"no leaf clock net of 20 to 60 flops in {source}")
    net = max(candidates, key=lambda item: (item["flops"], -item["start"]))

    # Scale every resistor of that net
    before = after = 0.0
    section = None
    for number in range(net["start"], net["end"]):
        words = lines[number].split()
        if words and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
        elif section == "*RES" and len(words) == 4:
            value = float(words[3])
            before += value
            after += value * factor
            lines[number] = f"{words[0]} {words[1]} {words[2]} {value * factor:g}\n"
    if not after:
        sys.exit(f"net {names.get(net['id'], net['id'])} has no resistors")
    with open(target, "w") as handle:
        handle.writelines(lines)
    name = names.get(net["id"], net["id"])
    print(f"  net {name}: {net['flops']} flops driven by {net['driver']}, "
          f"resistance {before:.1f} to {after:.1f} ohm, in {target}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("report", "spef"):
        sys.exit("usage: clock_faults.py report SOURCE TARGET SHIFT_PS | spef SOURCE TARGET FACTOR")
    kind, source, target, value = sys.argv[1:]
    if kind == "report":
        shift_report(source, target, float(value))
    else:
        slow_net(source, target, float(value))


if __name__ == "__main__":
    main()
