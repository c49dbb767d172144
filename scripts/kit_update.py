#!/usr/bin/env python3
"""Kit update views"""

import argparse
import gzip
import json
import re
import shutil
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

from banned_share import banned_reason, read_liberty

SCALE = Decimal("1.12")
SCALED_LAYERS = ("M1", "M2", "M3", "M4")

# Liberty tokens, with comments and strings whole so that their braces do not count
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]|\bcell\s*\(\s*"?(\w+)"?\s*\)', re.S)
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def read_text(path):
    path = str(path)
    if path.endswith(".gz"):
        with gzip.open(path, "rb") as stream:
            return stream.read().decode("latin-1")
    with open(path, "rb") as stream:
        return stream.read().decode("latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    if str(path).endswith(".gz"):
        # Write no name or time into the header, so that the output depends on the content alone
        with open(path, "wb") as raw, gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as stream:
            stream.write(data)
    else:
        with open(path, "wb") as stream:
            stream.write(data)


def scaled(token):
    """Return the token times 1.12, exact, in the notation of the token."""
    value = Decimal(token)
    if value == 0:
        return token
    product = (value * SCALE).normalize()
    exponent_mark = next((mark for mark in "eE" if mark in token), None)
    if exponent_mark is None:
        return format(product, "f")
    sign, digits, _ = product.as_tuple()
    mantissa = str(digits[0]) + ("." + "".join(map(str, digits[1:])) if len(digits) > 1 else "")
    return f"{'-' if sign else ''}{mantissa}{exponent_mark}{product.adjusted():+03d}"


def whole_line_span(text, start, end, what):
    """Widen [start, end) to whole lines, which must hold nothing else."""
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() or text[end:line_end].strip():
        raise ValueError(f"{what} shares a line with other text")
    return line_start, line_end


def liberty_cells(text):
    """Yield (name, start, end) of every cell group of the library, in whole lines."""
    depth = 0
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if cell is not None and depth == 1:
                start, end = whole_line_span(text, cell[1], match.end(), f"cell {cell[0]}")
                yield cell[0], start, end
                cell = None
        elif match.group(1) is not None and depth == 1:
            cell = (match.group(1), match.start())
    if depth != 0:
        raise ValueError("unbalanced braces")


def derive_liberty(source, target):
    """Delete the banned cell groups of one Liberty file."""
    text = read_text(source)
    sequential = read_liberty(str(source))
    kept = []
    removed = []
    position = 0
    names = []
    for name, start, end in liberty_cells(text):
        names.append(name)
        reason = banned_reason(name, sequential[name])
        if reason:
            kept.append(text[position:start])
            position = end
            removed.append((name, reason))
    kept.append(text[position:])

    # Check that both readers see the same cells
    if sorted(names) != sorted(sequential):
        raise ValueError(f"{source}: cell groups and the share reader disagree")

    write_text(target, "".join(kept))
    return {
        "source": str(source),
        "target": str(target),
        "cells": len(names),
        "sequential": sorted(name for name, flag in sequential.items() if flag),
        "removed": removed,
    }


def derive_cell_lef(source, target, sequential):
    """Delete the MACRO blocks of the banned cells from one cell LEF."""
    lines = read_text(source).splitlines(keepends=True)
    kept = []
    removed = []
    macros = 0
    index = 0
    while index < len(lines):
        found = re.match(r"MACRO\s+(\S+)\s*$", lines[index])
        if not found:
            kept.append(lines[index])
            index += 1
            continue

        # Find the END line of this macro
        name = found.group(1)
        macros += 1
        end = index + 1
        while end < len(lines) and not re.match(rf"END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            raise ValueError(f"{source}: MACRO {name} has no END")

        reason = banned_reason(name, sequential.get(name, False))
        if reason:
            removed.append((name, reason))
        else:
            kept.extend(lines[index:end + 1])
        index = end + 1

    write_text(target, "".join(kept))
    return {"source": str(source), "target": str(target), "cells": macros, "removed": removed}


def routing_layers(tech_lef):
    """Routing layer names of the technology LEF, in order."""
    layers = []
    name = None
    for line in read_text(tech_lef).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r"\s*TYPE\s+(\w+)\s*;", line)
        if found and name is not None:
            if found.group(1) == "ROUTING":
                layers.append(name)
            name = None
    return layers


def derive_tech_lef(source, target):
    """Raise the M1 to M4 capacitance statements of the technology LEF, if it has any."""
    lines = read_text(source).splitlines(keepends=True)
    layer = None
    changed = []
    for index, line in enumerate(lines):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line, re.S)
        if found and layer in SCALED_LAYERS:
            lines[index] = found.group(1) + scaled(found.group(2)) + found.group(3)
            changed.append((index + 1, layer, found.group(2), scaled(found.group(2))))
    write_text(target, "".join(lines))
    return {"source": str(source), "target": str(target), "changed": changed}


def derive_layer_rc(source, target):
    """Raise the M1 to M4 capacitance of the layer RC script, and the wire averages."""
    lines = read_text(source).splitlines(keepends=True)
    changed = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in words:
            continue
        layer = words[words.index("-layer") + 1] if "-layer" in words else None

        # Scale a layer's own value on M1 to M4. The set_wire_rc values without
        # -layer are averages that placement estimates use for every wire, and
        # most signal wiring of both levels runs on M2 to M4, so they are raised
        # as well, which is pessimistic by the share of M5 and above.
        if words[0] == "set_layer_rc" and layer not in SCALED_LAYERS:
            continue
        if words[0] == "set_wire_rc" and layer is not None:
            continue
        value = words[words.index("-capacitance") + 1]
        lines[index] = re.sub(r"(-capacitance\s+)(\S+)", lambda match: match.group(1) + scaled(value), line, count=1)
        changed.append((index + 1, layer or " ".join(words[1:2]), value, scaled(value)))
    write_text(target, "".join(lines))
    return {"source": str(source), "target": str(target), "changed": changed}


def derive_rules(source, target, layers):
    """Raise the capacitance columns of the M1 to M4 tables of the extraction rules.

    Each DIST row reads: separation, coupling, fringe, resistance. A table
    belongs to the wire of its first metal (Metal 3 OVER 1, Metal 3 UNDER 5,
    Metal 3 DIAGUNDER 4, Metal 3 OVER 1 UNDER 4 all describe a wire on M3).
    Coupling and fringe of every table of a wire on M1 to M4 are raised 12%,
    also where the other metal is above M4, so such a wire sees the whole
    increase whatever it couples to. Tables of wires on M5 and above keep the
    kit's values, also where they face M1 to M4. RESOVER tables hold only
    widths, separations and resistance and stay as they are.
    """
    lines = read_text(source).splitlines(keepends=True)
    scaled_metals = {str(index + 1) for index, name in enumerate(layers) if name in SCALED_LAYERS}
    metal = kind = None
    in_table = False
    values = Counter()
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "LayerCount" and int(words[1]) != len(layers):
            raise ValueError(f"{source}: LayerCount {words[1]} but {len(layers)} routing layers in the LEF")
        if words[0] == "Metal":
            metal, kind = words[1], words[2]
            continue
        if words[0] == "DIST":
            in_table = True
            continue
        if words[:2] == ["END", "DIST"]:
            in_table = False
            continue
        if not in_table or kind == "RESOVER" or metal not in scaled_metals:
            continue

        # Rewrite columns 2 and 3 in place, keeping the spacing
        if len(words) != 4 or not all(NUMBER.match(word) for word in words):
            raise ValueError(f"{source}:{index + 1}: not a table row")
        parts = re.split(r"(\s+)", line)
        column = 0
        for position, part in enumerate(parts):
            if not part or part.isspace():
                continue
            if column in (1, 2):
                parts[position] = scaled(part)
                values[layers[int(metal) - 1]] += 1
            column += 1
        lines[index] = "".join(parts)
    write_text(target, "".join(lines))
    return {"source": str(source), "target": str(target), "scaled_values": dict(values)}


def flavour(name):
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}[name.rsplit("_", 1)[1]]


def group_of(reason):
    if "input groups" in reason:
        return reason.split(" with ")[0] + ", three or more input groups"
    return reason


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--layer-rc", required=True, help="kit layer RC script")
    parser.add_argument("--rules", required=True, help="kit extraction rules")
    parser.add_argument("--out", required=True, help="folder for the derived views")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    out = Path(args.out)
    for folder in ("lib", "lef"):
        shutil.rmtree(out / folder, ignore_errors=True)
        (out / folder).mkdir(parents=True)

    # Liberty, one process a file
    print(f"deriving {len(args.liberty)} Liberty files with {args.jobs} processes")
    liberty = []
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(derive_liberty, path, out / "lib" / Path(path).name) for path in sorted(set(args.liberty))]
        for job in jobs:
            result = job.result()
            liberty.append(result)
            print(f"  {Path(result['target']).name}: {result['cells']} cells, {len(result['removed'])} removed")

    # Cell LEF, with sequential cells known from the Liberty
    sequential = {}
    for result in liberty:
        sequential.update({name: True for name in result["sequential"]})
    print("deriving the cell LEF")
    cell_lef = []
    for path in args.cell_lef:
        result = derive_cell_lef(path, out / "lef" / Path(path).name, sequential)
        cell_lef.append(result)
        print(f"  {Path(path).name}: {result['cells']} macros, {len(result['removed'])} removed")

    # Technology LEF
    tech = derive_tech_lef(args.tech_lef, out / "lef" / Path(args.tech_lef).name)
    if tech["changed"]:
        print(f"technology LEF: {len(tech['changed'])} capacitance values raised")
    else:
        print("technology LEF: no capacitance statements on M1 to M4, copied unchanged")

    # Layer RC and extraction rules
    layer_rc = derive_layer_rc(args.layer_rc, out / Path(args.layer_rc).name)
    for line, layer, before, after in layer_rc["changed"]:
        print(f"layer RC line {line} ({layer}): capacitance {before} -> {after}")
    layers = routing_layers(args.tech_lef)
    rules = derive_rules(args.rules, out / Path(args.rules).name, layers)
    print("extraction rules: raised values per layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(rules["scaled_values"].items())))

    # Banned cells by flavour and group
    table = defaultdict(set)
    for result in liberty + cell_lef:
        for name, reason in result["removed"]:
            table[(flavour(name), group_of(reason))].add(name)
    groups = sorted({group for _, group in table})
    report = ["Banned cells removed, by flavour and group", ""]
    report.append(f"{'flavour':<8}" + "".join(f"{group:>38}" for group in groups) + f"{'total':>8}")
    for vt in ("LVT", "RVT", "SLVT"):
        counts = [len(table[(vt, group)]) for group in groups]
        report.append(f"{vt:<8}" + "".join(f"{count:>38}" for count in counts) + f"{sum(counts):>8}")
    report.append("")
    report.append("Cells by group and flavour")
    for (vt, group), names in sorted(table.items()):
        if names:
            report.append(f"  {vt} {group}: {' '.join(sorted(names))}")
    report.append("")
    report.append("Files")
    for result in liberty + cell_lef:
        report.append(f"  {Path(result['target']).name}: {result['cells']} cells, {len(result['removed'])} removed")
    report.append(f"  {Path(tech['target']).name}: {len(tech['changed'])} capacitance values raised")
    report.append(f"  {Path(layer_rc['target']).name}: {len(layer_rc['changed'])} capacitance values raised")
    report.append(f"  {Path(rules['target']).name}: {sum(rules['scaled_values'].values())} capacitance values raised")
    (out / "kit_update.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:7]))

    manifest = {"liberty": liberty, "cell_lef": cell_lef, "tech_lef": tech, "layer_rc": layer_rc, "rules": rules}
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"derived views in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
