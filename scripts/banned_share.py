#!/usr/bin/env python3
"""Banned cell share of a netlist"""

import argparse
import gzip
import re
import sys
from collections import Counter

GROUPED = re.compile(r"^(AOI|OAI)(\d+)x")
WEAK_XOR = re.compile(r"^X(N)?OR2xp5_")
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable", "clock_gating_integrated_cell")


def read_liberty(path):
    """Return {cell: is_sequential} for one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = None
    with opener(path, "rt") as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                cells[cell] = False
                continue
            if cell is None:
                continue
            group = re.match(r"\s*(\w+)\s*\(", line)
            if group and group.group(1) in SEQUENTIAL_GROUPS:
                cells[cell] = True
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                cells[cell] = True
    return cells


def read_instances(path):
    """Count instances by master in a structural Verilog netlist."""
    counts = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(path) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) not in keywords:
                counts[found.group(1)] += 1
    return counts


def banned_reason(cell, sequential):
    grouped = GROUPED.match(cell)
    if grouped and len(grouped.group(2)) >= 3:
        return f"{grouped.group(1)} with {len(grouped.group(2))} input groups"
    if WEAK_XOR.match(cell):
        return "weakest XOR or XNOR"
    if cell.endswith("_SL") and sequential:
        return "SLVT sequential"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell library (repeat)")
    parser.add_argument("--max-share", type=float, default=10.0, help="bar in percent of cell instances")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        print(f"reading {path}")
        library.update(read_liberty(path))
    print(f"{len(library)} library cells")

    instances = read_instances(args.netlist)
    unknown = sorted(master for master in instances if master not in library)
    cells = {master: count for master, count in instances.items() if master in library}
    total = sum(cells.values())
    if total == 0:
        print("FAIL: no library cell instances found")
        return 1

    banned = Counter()
    for master, count in cells.items():
        reason = banned_reason(master, library[master])
        if reason:
            banned[(reason, master)] += count
    count = sum(banned.values())
    share = 100.0 * count / total

    print(f"{total} cell instances; not in the libraries and left out: {', '.join(unknown) or 'none'}")
    print(f"{'count':>7}  {'cell':<28} reason")
    for (reason, master), number in sorted(banned.items(), key=lambda item: -item[1]):
        print(f"{number:7d}  {master:<28} {reason}")
    verdict = "PASS" if share <= args.max_share else "FAIL"
    print(f"{verdict}: {count} banned instances, {share:.2f}% of {total} (bar {args.max_share}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
