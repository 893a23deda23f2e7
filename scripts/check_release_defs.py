#!/usr/bin/env python3
"""Compare the 140 MHz grade's final DEFs with a release's, while the RTL is the release's.

The list holds md5sum lines for the release's files under rtl/ and for its
final DEFs. Where every RTL file equals the release's, each DEF must equal
the release's bit for bit. Where the RTL differs, the DEFs are not compared,
and the script says so and passes. A missing file fails.
"""
import argparse
import hashlib
import sys
from pathlib import Path


def md5(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("list", help="md5sum lines of the release's rtl/ files and final DEFs")
    parser.add_argument("--root", default=".", help="project root that the list's paths count from")
    args = parser.parse_args()
    root = Path(args.root)
    entries = []
    for number, line in enumerate(Path(args.list).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) != 2 or len(parts[0]) != 32:
            print(f"FAIL release-defs: {args.list} line {number} not understood")
            return 1
        entries.append((parts[0], parts[1].strip()))
    rtl = [(digest, path) for digest, path in entries if path.startswith("rtl/")]
    defs = [(digest, path) for digest, path in entries if path.endswith(".def")]
    if not rtl or not defs:
        print(f"FAIL release-defs: {args.list} lists {len(rtl)} RTL files and {len(defs)} DEFs")
        return 1
    missing = [path for _, path in entries if not (root / path).is_file()]
    if missing:
        print(f"FAIL release-defs: missing {', '.join(missing)}")
        return 1
    now = sorted(str(path.relative_to(root)) for path in (root / "rtl").iterdir() if path.is_file())
    changed = [path for digest, path in rtl if md5(root / path) != digest]
    added = sorted(set(now) - {path for _, path in rtl})
    if changed or added:
        print(f"PASS release-defs: not compared, the RTL differs from the release's "
              f"({', '.join(changed + added)})")
        return 0
    differ = [path for digest, path in defs if md5(root / path) != digest]
    if differ:
        print(f"FAIL release-defs: the RTL is the release's and {', '.join(differ)} differ from its DEFs")
        return 1
    print(f"PASS release-defs: the RTL is the release's and {', '.join(path for _, path in defs)} equal its DEFs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
