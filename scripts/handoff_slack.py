#!/usr/bin/env python3
"""Slack of the delivered views against the sign-off runs"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RESULT = re.compile(r"^setup (-?[0-9.]+) hold (-?[0-9.]+) unannotated (\d+)$")


def read_result(path):
    """Setup and hold slack in ps and the unannotated loaded nets, or None"""
    if not path.is_file():
        return None
    lines = path.read_text().split("\n")
    match = RESULT.match(lines[0].strip()) if lines else None
    if not match:
        return None
    return float(match.group(1)), float(match.group(2)), int(match.group(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="folder of DESIGN/LEVEL/MODE_CORNER.result")
    parser.add_argument("--signoff", action="append", required=True, help="DESIGN/LEVEL=report.json")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("--bind", default="setup/SS,setup/TT,setup/FF,hold/SS,hold/TT,hold/FF",
                        help="checks held to the tolerance; the others are reported")
    parser.add_argument("--only", help="one MODE/CORNER")
    args = parser.parse_args()

    bound = set(args.bind.split(","))
    failures = []
    rows = []
    for entry in args.signoff:
        name, _, report_path = entry.partition("=")
        try:
            figures = json.loads(Path(report_path).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{name}: cannot read the sign-off report {report_path}: {error}")
            continue
        for mode in MODES:
            for corner in CORNERS:
                if args.only and args.only != f"{mode}/{corner}":
                    continue
                result = read_result(args.results / name / f"{mode}_{corner}.result")
                if result is None:
                    failures.append(f"{name} {mode} {corner}: no timing result, see its log")
                    continue
                setup, hold, unannotated = result
                if unannotated:
                    failures.append(f"{name} {mode} {corner}: {unannotated} loaded nets without parasitics")
                for check, delivered in (("setup", setup), ("hold", hold)):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key not in figures:
                        failures.append(f"{name} {mode} {corner}: the sign-off report has no {key}")
                        continue
                    signoff = figures[key] * 1000.0
                    difference = delivered - signoff
                    held = f"{check}/{corner}" in bound
                    verdict = "info"
                    if held:
                        verdict = "pass" if abs(difference) <= args.tolerance else "FAIL"
                        if verdict == "FAIL":
                            failures.append(f"{name} {mode} {corner} {check}: {delivered:.3f} ps against "
                                            f"{signoff:.3f} ps at sign-off, {difference:+.3f} ps")
                    rows.append((name, mode, corner, check, signoff, delivered, difference, verdict))

    print(f"{'design/level':<22} {'mode':<6} {'corner':<6} {'check':<6} {'sign-off':>10} {'delivered':>10} "
          f"{'difference':>11}  verdict")
    for name, mode, corner, check, signoff, delivered, difference, verdict in rows:
        print(f"{name:<22} {mode:<6} {corner:<6} {check:<6} {signoff:10.3f} {delivered:10.3f} {difference:+11.3f}  {verdict}")
    reported = "" if all(row[7] != "info" for row in rows) else "; the rest is reported"
    print(f"Slack in ps. Held to {args.tolerance} ps: {', '.join(sorted(bound))}{reported}.")
    for failure in failures:
        print(f"FAIL: {failure}")
    held = sum(1 for row in rows if row[7] != "info")
    if failures or not held:
        if not held:
            print("FAIL: nothing was compared")
        return 1
    print(f"PASS: {held} slacks within {args.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
