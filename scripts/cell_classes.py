#!/usr/bin/env python3
"""Cells by class and their area in final DEFs, for comparing speed grades.

Usage: cell_classes.py --lef LEF [--lef LEF ...] LABEL=DEF [LABEL=DEF ...]

Each placed component is put in one class by its master: registers (scan and
plain flip-flops and latches), clock gates, buffers and inverters (delay
cells included), logic, tie cells, antenna diodes, spare cells (instances
named spare_*, whatever their master), fill (fill and decap cells, left out
of the totals) and macros (SRAMs and hardened tiles, counted but not in the
standard-cell area). Area comes from each master's SIZE in the LEFs. A
master that no LEF gives, a DEF without a COMPONENTS section or with a
component line that cannot be read stops the script with exit 1.
"""
import argparse
import re
import sys

CLASSES = ["registers", "clock gates", "buffers and inverters", "logic",
           "tie cells", "antenna diodes", "spare cells", "fill", "macros"]
STANDARD = ["registers", "clock gates", "buffers and inverters", "logic",
            "tie cells", "antenna diodes", "spare cells"]


def fail(message):
    print(f"FAIL cell-classes: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        fail("no MACRO with a SIZE in the LEFs given")
    return sizes


def classify(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if not master.startswith("sg13g2_"):
        return "macros"
    cell = master[len("sg13g2_"):]
    if cell.startswith(("fill", "decap")):
        return "fill"
    if cell.startswith("antennanp"):
        return "antenna diodes"
    if cell.startswith(("tiehi", "tielo")):
        return "tie cells"
    if "lgcp" in cell:
        return "clock gates"
    if cell.startswith(("buf_", "inv_", "dlygate")):
        return "buffers and inverters"
    if re.match(r"(s?df|dl[hl])", cell):
        return "registers"
    return "logic"


def count(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    counts = {c: 0 for c in CLASSES}
    areas = {c: 0.0 for c in CLASSES}
    seen = 0
    for line in section.group(2).split(";"):
        line = line.strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: unread component line: {line[:80]}")
        name, master = words[1], words[2]
        if master not in sizes:
            fail(f"{path}: no LEF gives the size of {master} ({name})")
        cls = classify(name, master)
        counts[cls] += 1
        areas[cls] += sizes[master]
        seen += 1
    if seen != declared:
        fail(f"{path}: {seen} components read, {declared} declared")
    return counts, areas


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("designs", nargs="+", metavar="LABEL=DEF")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    results = []
    for item in args.designs:
        if "=" not in item:
            fail(f"not LABEL=DEF: {item}")
        label, path = item.split("=", 1)
        results.append((label, path, *count(path, sizes)))
    width = max(len(label) for label, *_ in results)
    print("Cells by class in the final DEFs (count, area in um2; fill left out of the totals)")
    for label, path, _, _ in results:
        print(f"  {label:<{width}}  {path}")
    print()
    header = f"{'Class':<24}" + "".join(f"{label:>{max(22, width + 2)}}" for label, *_ in results)
    print(header)
    print("-" * len(header))
    col = max(22, width + 2)
    for cls in CLASSES:
        row = f"{cls:<24}"
        for _, _, counts, areas in results:
            cell = f"{counts[cls]:,} / {areas[cls]:,.0f}"
            row += f"{cell:>{col}}"
        print(row)
    row = f"{'standard cells':<24}"
    for _, _, counts, areas in results:
        cell = f"{sum(counts[c] for c in STANDARD):,} / {sum(areas[c] for c in STANDARD):,.0f}"
        row += f"{cell:>{col}}"
    print(row)
    print(f"PASS cell-classes: {len(results)} designs counted")


if __name__ == "__main__":
    main()
