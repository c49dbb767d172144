#!/usr/bin/env python3
"""Kit update ECO check"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from banned_share import banned_reason, read_liberty  # noqa: E402

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_components(path):
    """Return {instance: (master, x, y, orientation)} from a DEF."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: {path} is missing")
    components = {}
    with open(path) as text:
        inside = False
        statement = []
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if not words or words[0] != "-":
                continue
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            components[name] = (master, *(place or (None, None, None)))
    if not components:
        raise SystemExit(f"FAIL: no components read from {path}")
    return components


def read_lef_macros(paths):
    """Names of the MACROs in LEF files."""
    macros = set()
    for path in paths:
        with open(path) as text:
            for line in text:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macros.add(found.group(1))
    return macros


def standard_cells(components):
    """Kit cell instances, fill left out, since the ECO fills anew."""
    return {name: state for name, state in components.items()
            if KIT_CELL.search(state[0]) and not state[0].startswith("FILLER")}


def banned_count(components, sequential, allowed=None):
    """Count instances of banned cells, by the kit update's rule and, given
    the derived LEF's cells, by their absence from it."""
    found = Counter()
    for master, *_ in components.values():
        if not KIT_CELL.search(master):
            continue
        reason = banned_reason(master, sequential.get(master, False))
        if reason is None and allowed is not None and master not in allowed:
            reason = "not in the derived LEF"
        if reason:
            found[(reason, master)] += 1
    return found


def check(args):
    sequential = {}
    for path in args.liberty:
        sequential.update(read_liberty(path))
    allowed = read_lef_macros(args.lef)
    print(f"eco check {args.level}: {len(sequential)} kit Liberty cells, {len(allowed)} derived LEF cells")

    frozen_all = read_components(args.frozen)
    eco_all = read_components(args.eco)
    frozen = standard_cells(frozen_all)
    eco = standard_cells(eco_all)
    print(f"  frozen {args.frozen}: {len(frozen)} standard cells, fill left out")
    print(f"  ECO    {args.eco}: {len(eco)} standard cells, fill left out")

    # Banned instances before and after
    before = banned_count(frozen_all, sequential)
    after = banned_count(eco_all, sequential, allowed)
    classes = Counter()
    for (reason, _), number in before.items():
        classes[reason] += number
    print(f"  banned in the frozen layout: {sum(before.values())}"
          + "".join(f", {number} {reason}" for reason, number in sorted(classes.items())))
    for (reason, master), number in sorted(after.items()):
        print(f"  banned in the ECO: {number:5d} {master} ({reason})")

    # Frozen cells that keep their cell and place
    kept = resized = moved = removed = 0
    for name, (master, x, y, orientation) in frozen.items():
        state = eco.get(name)
        if state is None:
            removed += 1
        elif state[0] != master:
            resized += 1
        elif state[1:] != (x, y, orientation):
            moved += 1
        else:
            kept += 1
    added = len(set(eco) - set(frozen))
    share = 100.0 * kept / len(frozen)
    print(f"  cells kept {kept}, resized or replaced {resized}, moved {moved}, removed {removed}, added {added}")

    # Macros and partitions in their frozen place
    macros = {name: state for name, state in frozen_all.items() if not KIT_CELL.search(state[0])}
    shifted = sorted(name for name, state in macros.items() if eco_all.get(name) != state)

    failures = 0
    count = sum(after.values())
    if count == 0:
        print(f"PASS: banned: no banned instance in {args.level}")
    else:
        print(f"FAIL: banned: {count} banned instances in {args.level}")
        failures += 1
    if share >= args.min_kept:
        print(f"PASS: kept: {share:.2f}% of {len(frozen)} frozen standard cells keep cell and place (bar {args.min_kept}%)")
    else:
        print(f"FAIL: kept: {share:.2f}% of {len(frozen)} frozen standard cells keep cell and place (bar {args.min_kept}%)")
        failures += 1
    if shifted:
        print(f"FAIL: macros: {len(shifted)} of {len(macros)} macros changed or moved: {', '.join(shifted[:5])}")
        failures += 1
    else:
        print(f"PASS: macros: all {len(macros)} macros in their frozen place")
    return 1 if failures else 0


def plant(args):
    """Write two faulty copies of an ECO DEF: one banned cell, and moved cells."""
    with open(args.eco) as text:
        lines = text.readlines()
    frozen = standard_cells(read_components(args.frozen))

    # Put back the weakest XOR in place of the first XOR2x1
    banned = list(lines)
    for index, line in enumerate(banned):
        found = re.match(r"(\s*- \S+ )XOR2x1(_ASAP7_75t_\w+)(.*)", line)
        if found:
            banned[index] = f"{found.group(1)}XOR2xp5{found.group(2)}{found.group(3)}\n"
            print(f"banned copy: {line.split()[1]} made XOR2xp5")
            break
    else:
        raise SystemExit("FAIL: no XOR2x1 instance to plant the banned cell on")
    with open(os.path.join(args.out, "banned.def"), "w") as text:
        text.writelines(banned)

    # Move a share of the frozen cells by one database unit
    target = int(len(frozen) * args.move_share / 100.0) + 1
    moved = 0
    kept = list(lines)
    for index, line in enumerate(kept):
        if moved >= target:
            break
        found = re.match(r"(\s*- (\S+) \S+ .*\+ PLACED \( )(-?\d+)( .*)", line)
        if found and found.group(2) in frozen:
            kept[index] = f"{found.group(1)}{int(found.group(3)) + 1}{found.group(4)}\n"
            moved += 1
    print(f"kept copy: {moved} cells moved, {args.move_share}% of {len(frozen)} frozen standard cells")
    with open(os.path.join(args.out, "kept.def"), "w") as text:
        text.writelines(kept)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", nargs="?", default="check", choices=["check", "plant"])
    parser.add_argument("--level", default="design")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen routed level")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--liberty", action="append", default=[], help="kit Liberty, for sequential cells (repeat)")
    parser.add_argument("--lef", action="append", default=[], help="derived cell LEF (repeat)")
    parser.add_argument("--min-kept", type=float, default=85.0, help="bar in percent of frozen standard cells")
    parser.add_argument("--out", help="folder of the faulty copies")
    parser.add_argument("--move-share", type=float, default=17.0, help="percent of frozen cells moved in a copy")
    args = parser.parse_args()
    if args.mode == "plant":
        return plant(args)
    if not args.liberty or not args.lef:
        print("FAIL: the check needs the kit's Liberty and the derived LEF")
        return 1
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
