#!/usr/bin/env python3
"""Current per cut in the supply grid's vias, from the sign-off drop analysis, against the technology LEF."""
import argparse
import csv
import re
import sys
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(text):
    print(f"FAIL via-current: {text}")
    sys.exit(1)


# TECHNOLOGY LEF
# Each cut layer's DCCURRENTDENSITY. The value is read both ways that the
# LEF allows for a cut layer, mA per cut and mA per square micron of cut,
# and the stricter one is the limit, with the cut size of the grid's vias.
def cut_densities(path):
    text = Path(path).read_text()
    densities = {}
    for name in CUTS:
        match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            fail(f"{path} has no layer {name}")
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", match.group(1), re.M)
        if not density:
            fail(f"{path}: layer {name} has no DCCURRENTDENSITY")
        densities[name] = float(density.group(1))
    return densities


# DEF
# The fewest cuts of any via of the supply grid on each cut layer, and the
# size of its cuts in um2.
def fewest_cuts(path):
    fewest = {}
    section = None
    name = None
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["VIAS"]:
                section = "VIAS"
                continue
            if words[:2] == ["END", "VIAS"]:
                break
            if section != "VIAS":
                continue
            if words[:1] == ["-"]:
                name = words[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", line)
            if layers and size and name and units:
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
                cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                area = int(size.group(1)) * int(size.group(2)) / units ** 2
                cut = layers.group(2)
                if cut not in fewest or cuts < fewest[cut][0]:
                    fewest[cut] = (cuts, area)
    if not fewest:
        fail(f"{path} has no generated vias with their cut size")
    return fewest


# DROP ANALYSIS
# The largest current through one via of each cut layer, in amperes.
def largest_currents(paths):
    largest = {}
    for path in paths:
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7 or header[-1].strip() != "Current":
                fail(f"{path}: header not understood: {header}")
            for number, row in enumerate(rows, 2):
                if len(row) != 7:
                    fail(f"{path} line {number} not understood")
                low, high = row[0], row[3]
                if low == high:
                    continue
                if low not in METALS or high not in METALS or abs(METALS.index(low) - METALS.index(high)) != 1:
                    fail(f"{path} line {number}: a via between {low} and {high}")
                cut = CUTS[min(METALS.index(low), METALS.index(high))]
                largest[cut] = max(largest.get(cut, 0.0), abs(float(row[6])))
    if not largest:
        fail("no via in the drop analysis")
    return largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tech_lef")
    parser.add_argument("def_file")
    parser.add_argument("currents", nargs="+", help="NET.current.csv of the sign-off run's ir folder")
    arguments = parser.parse_args()
    densities = cut_densities(arguments.tech_lef)
    fewest = fewest_cuts(arguments.def_file)
    largest = largest_currents(arguments.currents)
    failed = 0
    for cut in CUTS:
        if cut not in largest:
            continue
        if cut not in fewest:
            fail(f"the drop analysis has vias on {cut}, the DEF none")
        cuts, area = fewest[cut]
        limit = min(densities[cut], densities[cut] * area)  # mA a cut
        per_cut = largest[cut] * 1e3 / cuts
        passed = per_cut <= limit
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} via-current/{cut}: {largest[cut] * 1e6:.1f} uA in a via of at least "
              f"{cuts} cuts, {per_cut * 1e3:.1f} uA a cut, limit {limit * 1e3:.1f} uA")
    print(f"{'FAIL' if failed else 'PASS'} via-current: {failed} cut layers over their limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
