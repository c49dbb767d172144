#!/usr/bin/env python3
"""Kit update view checks"""

import argparse
import gzip
import re
import shutil
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor
from decimal import Decimal
from pathlib import Path

from banned_share import banned_reason, read_liberty

# The kit update as the specification gives it
EXPECTED_SCALE = Decimal("1.12")
RAISED_LAYERS = ("M1", "M2", "M3", "M4")

CELL_LINE = re.compile(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
BRACE_SCAN = re.compile(r'/\*|"(?:[^"\\]|\\.)*"|[{}]')
UNIT_LINE = re.compile(r"\s*(library\s*\(|\w+_unit\b|capacitive_load_unit\b|nom_\w+|delay_model\b)")
MAX_DETAILS = 20


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rb") as stream:
        return stream.read().decode("latin-1")


def write_text(path, text):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "wb") as stream:
        stream.write(text.encode("latin-1"))


def brace_change(line, in_comment):
    """Net brace count of one line outside comments and strings."""
    if not in_comment and "{" not in line and "}" not in line and "/*" not in line:
        return 0, False
    change = 0
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return change, True
            position = end + 2
            in_comment = False
            continue
        found = BRACE_SCAN.search(line, position)
        if not found:
            break
        token = found.group(0)
        if token == "/*":
            in_comment = True
        elif token == "{":
            change += 1
        elif token == "}":
            change -= 1
        position = found.end()
    return change, in_comment


def split_liberty(text):
    """Return (text outside the cells, [(cell, text)]) by whole lines."""
    outside = []
    cells = []
    depth = 0
    in_comment = False
    current = None
    for line in text.splitlines(keepends=True):
        if current is None and depth == 1 and not in_comment:
            found = CELL_LINE.match(line)
            if found:
                current = [found.group(1), [], False]
        change, in_comment = brace_change(line, in_comment)
        depth += change
        if current is None:
            outside.append(line)
            continue
        current[1].append(line)
        current[2] = current[2] or depth > 1
        if current[2] and depth == 1:
            cells.append((current[0], "".join(current[1])))
            current = None
    if depth != 0 or current is not None:
        raise ValueError("unbalanced braces")
    return "".join(outside), cells


def split_lef(text):
    """Return (text outside the macros, [(macro, text)]) by whole lines."""
    outside = []
    macros = []
    current = None
    for line in text.splitlines(keepends=True):
        if current is None:
            found = re.match(r"MACRO\s+(\S+)\s*$", line)
            if found:
                current = [found.group(1), [line]]
            else:
                outside.append(line)
            continue
        current[1].append(line)
        if re.match(rf"END\s+{re.escape(current[0])}\s*$", line):
            macros.append((current[0], "".join(current[1])))
            current = None
    if current is not None:
        raise ValueError(f"MACRO {current[0]} has no END")
    return "".join(outside), macros


def unit_lines(outside):
    return [line.strip() for line in outside.splitlines() if UNIT_LINE.match(line)]


def compare_cells(name, kit_outside, kit_cells, derived_outside, derived_cells, sequential):
    """Findings for one library or cell LEF, by check."""
    findings = defaultdict(list)
    banned = {cell: banned_reason(cell, sequential.get(cell, False)) for cell, _ in kit_cells}
    expected = [(cell, text) for cell, text in kit_cells if not banned[cell]]
    expected_text = dict(expected)
    derived_text = dict(derived_cells)

    # No banned cell left
    for cell, _ in derived_cells:
        reason = banned_reason(cell, sequential.get(cell, False))
        if reason:
            findings["banned"].append(f"{name} still has {cell} ({reason})")

    # Every other cell of the kit, with its text, in the kit's order
    for cell, text in expected:
        if cell not in derived_text:
            findings["kept"].append(f"{name} lost {cell}")
        elif derived_text[cell] != text:
            findings["kept"].append(f"{name}: {cell} differs from the kit")
    for cell, _ in derived_cells:
        if cell not in expected_text:
            findings["kept"].append(f"{name} has {cell}, which is not a kept cell of the kit")
    kept_order = [cell for cell, _ in derived_cells if cell in expected_text]
    if kept_order != [cell for cell, _ in expected if cell in derived_text]:
        findings["kept"].append(f"{name}: cells are not in the kit's order")

    # Header, units and all text outside the cells
    if unit_lines(derived_outside) != unit_lines(kit_outside):
        findings["header"].append(f"{name}: library name or units differ from the kit")
    if derived_outside != kit_outside:
        findings["outside"].append(f"{name}: text outside the cells differs from the kit")

    # Removed cells against the banned ones
    removed = [cell for cell, _ in kit_cells if cell not in derived_text]
    banned_cells = [cell for cell, reason in banned.items() if reason]
    if sorted(removed) != sorted(banned_cells):
        left = [cell for cell in banned_cells if cell in derived_text]
        lost = [cell for cell in removed if not banned[cell]]
        detail = "".join(f", {what}: {' '.join(cells)}" for what, cells in (("left", left), ("lost", lost)) if cells)
        findings["counts"].append(f"{name} removes {len(removed)} cells, the kit has {len(banned_cells)} banned{detail}")
    counts = Counter(group_of(banned[cell]) for cell in removed if banned[cell])
    return findings, counts, len(kit_cells), len(derived_cells)


def group_of(reason):
    if "input groups" in reason:
        return reason.split(" with ")[0] + ", three or more input groups"
    return reason


def check_liberty(kit_path, derived_path):
    kit_outside, kit_cells = split_liberty(read_text(kit_path))
    derived_outside, derived_cells = split_liberty(read_text(derived_path))
    sequential = read_liberty(str(kit_path))
    sequential.update({cell: flag for cell, flag in read_liberty(str(derived_path)).items() if flag})
    return compare_cells(Path(derived_path).name, kit_outside, kit_cells, derived_outside, derived_cells, sequential)


def check_cell_lef(kit_path, derived_path, sequential):
    kit_outside, kit_macros = split_lef(read_text(kit_path))
    derived_outside, derived_macros = split_lef(read_text(derived_path))
    return compare_cells(Path(derived_path).name, kit_outside, kit_macros, derived_outside, derived_macros, sequential)


def is_raised(kit_token, derived_token):
    return Decimal(derived_token) == Decimal(kit_token) * EXPECTED_SCALE


def check_tech_lef(kit_path, derived_path):
    kit_lines = read_text(kit_path).splitlines(keepends=True)
    derived_lines = read_text(derived_path).splitlines(keepends=True)
    findings = []
    if len(kit_lines) != len(derived_lines):
        return [f"{Path(derived_path).name} has {len(derived_lines)} lines, the kit {len(kit_lines)}"], 0
    layer = None
    raised = 0
    for number, (kit, derived) in enumerate(zip(kit_lines, derived_lines), 1):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", kit)
        if found:
            layer = found.group(1)
        pattern = r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$"
        kit_value = re.match(pattern, kit, re.S)
        derived_value = re.match(pattern, derived, re.S)
        if kit_value and layer in RAISED_LAYERS:
            raised += 1
            if not derived_value or derived_value.group(1) + kit_value.group(2) + derived_value.group(3) != kit \
                    or not is_raised(kit_value.group(2), derived_value.group(2)):
                findings.append(f"{Path(derived_path).name} line {number} ({layer}): capacitance not 1.12 times the kit's")
        elif derived != kit:
            findings.append(f"{Path(derived_path).name} line {number} differs from the kit")
    return findings, raised


def check_layer_rc(kit_path, derived_path):
    kit_lines = read_text(kit_path).splitlines(keepends=True)
    derived_lines = read_text(derived_path).splitlines(keepends=True)
    name = Path(derived_path).name
    if len(kit_lines) != len(derived_lines):
        return [f"{name} has {len(derived_lines)} lines, the kit {len(kit_lines)}"], []
    findings = []
    raised = []
    for number, (kit, derived) in enumerate(zip(kit_lines, derived_lines), 1):
        words = kit.split()
        command = words[0] if words else ""
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        wants_raise = "-capacitance" in words and (
            (command == "set_layer_rc" and layer in RAISED_LAYERS) or (command == "set_wire_rc" and layer is None))
        if not wants_raise:
            if derived != kit:
                findings.append(f"{name} line {number} differs from the kit")
            continue

        # Only the capacitance may change, and by exactly 1.12
        kit_value = words[words.index("-capacitance") + 1]
        derived_words = derived.split()
        derived_value = derived_words[derived_words.index("-capacitance") + 1] if "-capacitance" in derived_words else ""
        restored = re.sub(r"(-capacitance\s+)\S+", lambda match: match.group(1) + kit_value, derived, count=1)
        label = layer or (words[1] if len(words) > 1 else "")
        if restored != kit or not is_raised(kit_value, derived_value):
            findings.append(f"{name} line {number} ({command} {label}): capacitance {derived_value or 'missing'} "
                            f"is not 1.12 times the kit's {kit_value}")
        raised.append(f"{command} {label}")
    return findings, raised


def routing_layers(tech_lef):
    layers = []
    name = None
    for line in read_text(tech_lef).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*TYPE\s+ROUTING\s*;", line)
        if found and name is not None:
            layers.append(name)
            name = None
        elif re.match(r"\s*TYPE\s+", line):
            name = None
    return layers


def check_rules(kit_path, derived_path, layers):
    """Coupling and fringe of tables of wires on M1 to M4 raised, all else as the kit."""
    kit_lines = read_text(kit_path).splitlines(keepends=True)
    derived_lines = read_text(derived_path).splitlines(keepends=True)
    name = Path(derived_path).name
    if len(kit_lines) != len(derived_lines):
        return [f"{name} has {len(derived_lines)} lines, the kit {len(kit_lines)}"], Counter(), 0
    findings = []
    raised = Counter()
    kept = 0
    table = ""
    metal = kind = None
    in_table = False
    for number, (kit, derived) in enumerate(zip(kit_lines, derived_lines), 1):
        words = kit.split()
        if words[:1] == ["Metal"]:
            metal, kind = int(words[1]), words[2]
            table = " ".join(words)
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        layer = layers[metal - 1] if metal and metal <= len(layers) else None
        if not (in_table and words[:1] != ["DIST"] and kind != "RESOVER" and layer in RAISED_LAYERS):
            if derived != kit:
                findings.append(f"{name} line {number} ({table or 'header'}) differs from the kit")
            kept += len(words)
            continue

        # Separation and resistance as the kit, coupling and fringe times 1.12
        kit_parts = re.split(r"(\s+)", kit)
        derived_parts = re.split(r"(\s+)", derived)
        if len(kit_parts) != len(derived_parts) or kit_parts[1::2] != derived_parts[1::2]:
            findings.append(f"{name} line {number} ({table}): row layout differs from the kit")
            continue
        column = 0
        for kit_part, derived_part in zip(kit_parts[0::2], derived_parts[0::2]):
            if not kit_part:
                continue
            if column in (1, 2):
                raised[layer] += 1
                if not is_raised(kit_part, derived_part):
                    what = "coupling" if column == 1 else "fringe"
                    findings.append(f"{name} line {number} ({table}): {what} {derived_part} "
                                    f"is not 1.12 times the kit's {kit_part}")
            else:
                kept += 1
                if kit_part != derived_part:
                    findings.append(f"{name} line {number} ({table}): column {column + 1} differs from the kit")
            column += 1
    return findings, raised, kept


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, check, findings, summary):
        if findings:
            self.failed += 1
            for finding in findings[:MAX_DETAILS]:
                print(f"FAIL {check}: {finding}")
            if len(findings) > MAX_DETAILS:
                print(f"FAIL {check}: and {len(findings) - MAX_DETAILS} more findings")
        else:
            self.passed += 1
            print(f"PASS {check}: {summary}")


def run_checks(args):
    derived = Path(args.derived)
    report = Report()
    kit_liberty = sorted(set(args.liberty))
    lib_targets = [derived / "lib" / Path(path).name for path in kit_liberty]
    lef_targets = [derived / "lef" / Path(path).name for path in args.cell_lef]
    tech_target = derived / "lef" / Path(args.tech_lef).name
    layer_rc_target = derived / Path(args.layer_rc).name
    rules_target = derived / Path(args.rules).name
    print(f"checking the views in {derived} against the kit")

    # Every view present and readable
    expected = lib_targets + lef_targets + [tech_target, layer_rc_target, rules_target]
    missing = [str(path) for path in expected if not path.is_file()]
    unreadable = []
    for path in expected:
        if path.is_file():
            try:
                read_text(path)
            except (OSError, EOFError, gzip.BadGzipFile) as error:
                unreadable.append(f"{path.name}: {error}")
    report.result("files", [f"missing {path}" for path in missing] + unreadable,
                  f"{len(expected)} views present ({len(lib_targets)} Liberty, {len(lef_targets) + 1} LEF, layer RC, rules)")
    if missing or unreadable:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    # Liberty, one process a file
    print(f"reading {len(kit_liberty)} Liberty files and their derived copies")
    findings = defaultdict(list)
    removed = defaultdict(Counter)
    sequential = {}
    cells_before = cells_after = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [(path, target, pool.submit(check_liberty, path, target)) for path, target in zip(kit_liberty, lib_targets)]
        for path, target, job in jobs:
            file_findings, counts, before, after = job.result()
            for check, items in file_findings.items():
                findings[check].extend(items)
            corner = re.search(r"_(SS|TT|FF)_", target.name).group(1)
            vt = re.search(r"_(LVT|RVT|SLVT)_", target.name).group(1)
            for group, count in counts.items():
                removed[(vt, corner)][group] += count
            cells_before += before
            cells_after += after
            print(f"  {target.name}: {before} -> {after} cells")
    for path in kit_liberty:
        sequential.update({cell: True for cell, flag in read_liberty(path).items() if flag})
    report.result("liberty banned", findings["banned"], "no banned cell in any derived Liberty file")
    report.result("liberty kept", findings["kept"], f"every other kit cell present with identical text, in order "
                  f"({cells_after} of {cells_before} cell groups kept)")
    report.result("liberty header", findings["header"], "library names and units as the kit's")
    report.result("liberty outside", findings["outside"], "all text outside the cell groups as the kit's")
    report.result("liberty counts", findings["counts"], "each file removes exactly its banned cells")

    # Removed cells per group, flavour and corner
    groups = sorted({group for counts in removed.values() for group in counts})
    print("removed Liberty cells per file, by group")
    print(f"  {'flavour':<8}{'corner':<8}" + "".join(f"{group:>38}" for group in groups))
    for (vt, corner), counts in sorted(removed.items()):
        print(f"  {vt:<8}{corner:<8}" + "".join(f"{counts[group]:>38}" for group in groups))

    # Cell LEF
    findings = defaultdict(list)
    lef_removed = defaultdict(Counter)
    for path, target in zip(args.cell_lef, lef_targets):
        file_findings, counts, before, after = check_cell_lef(path, target, sequential)
        for check, items in file_findings.items():
            findings[check].extend(items)
        print(f"  {target.name}: {before} -> {after} macros")
        for group, count in counts.items():
            lef_removed[target.name][group] += count
    report.result("lef banned", findings["banned"], "no banned MACRO in any derived cell LEF")
    report.result("lef kept", findings["kept"], "every other MACRO present with identical text, in order")
    report.result("lef header", findings["header"] + findings["outside"], "all text outside the MACROs as the kit's")
    report.result("lef counts", findings["counts"], "each cell LEF removes exactly its banned MACROs")
    for name, counts in sorted(lef_removed.items()):
        print(f"  {name}: " + ", ".join(f"{group} {count}" for group, count in sorted(counts.items())))

    # Technology LEF
    tech_findings, tech_raised = check_tech_lef(args.tech_lef, tech_target)
    report.result("technology lef", tech_findings,
                  f"{tech_raised} M1 to M4 capacitance statements raised, all else as the kit's"
                  if tech_raised else "no capacitance statement in the kit's, identical to it")

    # Layer RC
    layer_rc_findings, raised = check_layer_rc(args.layer_rc, layer_rc_target)
    if not any(item.startswith("set_layer_rc") for item in raised):
        layer_rc_findings.append("no set_layer_rc capacitance on M1 to M4 found in the kit's file")
    report.result("layer rc", layer_rc_findings,
                  f"{len(raised)} capacitance values exactly 1.12 times the kit's ({', '.join(raised)}), all else unchanged")

    # Extraction rules
    layers = routing_layers(args.tech_lef)
    rules_findings, rules_raised, kept = check_rules(args.rules, rules_target, layers)
    for layer in RAISED_LAYERS:
        if rules_raised[layer] == 0:
            rules_findings.append(f"no capacitance value of {layer} found")
    report.result("extraction rules", rules_findings,
                  "capacitance values exactly 1.12 times the kit's: "
                  + ", ".join(f"{layer} {rules_raised[layer]}" for layer in RAISED_LAYERS)
                  + f"; {kept} other numbers and words unchanged")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def plant_faults(args):
    """Copy the derived views, put one banned cell back and leave one M3 value at the kit's."""
    source = Path(args.derived)
    target = Path(args.out)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)

    # Put the kit's cell group back, just before the library's closing brace
    library = target / "lib" / Path(args.kit_liberty).name
    cells = dict(split_liberty(read_text(args.kit_liberty))[1])
    text = read_text(library)
    closing = text.rstrip().rfind("\n") + 1
    write_text(library, text[:closing] + cells[args.cell] + text[closing:])
    print(f"planted: {args.cell} back in {library.name}")

    # Restore the coupling of the first row of one M3 table
    rules = target / Path(args.kit_rules).name
    kit_lines = read_text(args.kit_rules).splitlines(keepends=True)
    lines = read_text(rules).splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.strip() == args.table)
    row = start + 2
    if not lines[start + 1].startswith("DIST"):
        raise ValueError(f"{args.table} has no table")
    parts = re.split(r"(\s+)", lines[row])
    kit_parts = re.split(r"(\s+)", kit_lines[row])
    parts[2] = kit_parts[2]
    lines[row] = "".join(parts)
    write_text(rules, "".join(lines))
    print(f"planted: {rules.name} line {row + 1} ({args.table}) coupling left at the kit's {kit_parts[2]}")
    return 0


def def_net_layers(def_path):
    """Metal layers that the routing of each net touches, vias by their two metals."""
    layers = {}
    in_nets = False
    net = None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                in_nets = True
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                net = words[1].replace("\\", "")
                layers[net] = set()
            for index, word in enumerate(words[:-1]):
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layers[net].add(words[index + 1])
            for word in words:
                via = re.match(r"VIA(\d)(\d)(_|$)", word)
                if via:
                    layers[net].update({f"M{via.group(1)}", f"M{via.group(2)}"})
                elif word.startswith("VIA") or "_VIA" in word.upper():
                    layers[net].add("unknown")
    return layers


def spef_totals(spef_path):
    names = {}
    totals = {}
    with open(spef_path) as text:
        for line in text:
            if line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                totals[names.get(index, index).replace("\\", "")] = float(total)
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    return totals


def compare_extraction(args):
    """Total capacitance per net with the derived rules against the kit's."""
    report = Report()
    layers = def_net_layers(args.def_file)
    kit = spef_totals(args.kit_spef)
    derived = spef_totals(args.derived_spef)
    print(f"{len(layers)} nets in the DEF, {len(kit)} and {len(derived)} in the two parasitics files")

    low = set(RAISED_LAYERS)
    classes = defaultdict(list)
    for net, used in layers.items():
        if net not in kit or net not in derived or kit[net] <= 0 or not used:
            continue
        if used <= low:
            classes["M1 to M4 only"].append(derived[net] / kit[net])
        elif used & low:
            classes["M1 to M4 and above"].append(derived[net] / kit[net])
        else:
            classes["above M4 only"].append(derived[net] / kit[net])
    for name, ratios in sorted(classes.items()):
        print(f"  {name:<20} {len(ratios):6d} nets, ratio {min(ratios):.5f} to {max(ratios):.5f}, "
              f"mean {sum(ratios) / len(ratios):.5f}")

    # Nets wholly on M1 to M4 see exactly 12% more, to the printed digits
    ratios = classes["M1 to M4 only"]
    findings = [f"{len(ratios)} nets wholly on M1 to M4"] if not ratios else []
    worst = max((abs(ratio / float(EXPECTED_SCALE) - 1) for ratio in ratios), default=0)
    if worst > args.tolerance:
        findings.append(f"ratio off 1.12 by up to {worst:.2e} (tolerance {args.tolerance:.0e})")
    report.result(f"{args.label} extraction M1 to M4", findings,
                  f"{len(ratios)} nets wholly on M1 to M4 extract 1.12 times the kit's capacitance "
                  f"(largest deviation {worst:.1e})")
    ratios = classes["M1 to M4 and above"]
    outside = [ratio for ratio in ratios if not 1 <= ratio <= float(EXPECTED_SCALE) * (1 + args.tolerance)]
    report.result(f"{args.label} extraction mixed", [f"{len(outside)} nets outside 1.00 to 1.12"] if outside or not ratios else [],
                  f"{len(ratios)} nets that also use M5 and above extract between 1.00 and 1.12 times the kit's")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare the derived views with the kit")
    check.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files")
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--cell-lef", nargs="+", required=True)
    check.add_argument("--layer-rc", required=True)
    check.add_argument("--rules", required=True)
    check.add_argument("--derived", required=True, help="folder of the derived views")
    check.add_argument("--jobs", type=int, default=2)

    plant = commands.add_parser("plant", help="write a copy of the views with two known faults")
    plant.add_argument("--derived", required=True)
    plant.add_argument("--out", required=True)
    plant.add_argument("--kit-liberty", required=True, help="kit file of the cell to put back")
    plant.add_argument("--cell", required=True)
    plant.add_argument("--kit-rules", required=True)
    plant.add_argument("--table", required=True, help="rules table whose first coupling value stays the kit's")

    extraction = commands.add_parser("extraction", help="compare parasitics extracted with both rules")
    extraction.add_argument("--label", default="", help="name of the extractor")
    extraction.add_argument("--def", dest="def_file", required=True)
    extraction.add_argument("--kit-spef", required=True)
    extraction.add_argument("--derived-spef", required=True)
    extraction.add_argument("--tolerance", type=float, default=2e-5)

    args = parser.parse_args()
    return {"check": run_checks, "plant": plant_faults, "extraction": compare_extraction}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
