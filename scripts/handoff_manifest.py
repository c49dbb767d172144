#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--run", required=True, help="run id")
    args = parser.parse_args()

    # Record the commit, and whether the tree differs from it
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=normal"],
                            capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines()]

    manifest = args.folder / "MANIFEST"
    files = sorted(path for path in args.folder.rglob("*") if path.is_file() and path != manifest)
    if not files:
        print(f"FAIL: {args.folder} holds no files")
        return 1

    lines = [
        "# Hand-off views of hll_partition and hll_slice",
        "# Written by scripts/handoff_manifest.py",
        f"run {args.run}",
        f"commit {commit}",
        f"tree {'dirty' if changed else 'clean'}",
    ]
    lines += [f"changed {name}" for name in changed]
    lines.append("# sha256 bytes path")
    total = 0
    for path in files:
        size = path.stat().st_size
        total += size
        lines.append(f"{sha256(path)} {size} {path.relative_to(args.folder)}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"Manifest: {len(files)} files, {total / 1e6:.1f} MB, commit {commit[:12]}"
          f"{' with changes' if changed else ''}, run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
