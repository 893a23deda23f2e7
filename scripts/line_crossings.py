#!/usr/bin/env python3
"""Counts the signal nets whose routed wires cross a horizontal line within an x range of a DEF."""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def crossings(path, line_y, x_low, x_high):
    nets = collections.defaultdict(set)
    units = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "NETS":
                section = "NETS"
                continue
            elif words[:2] == ["END", "NETS"]:
                section = None
                continue
            if section != "NETS":
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = "".join(statement).strip()
            statement = []
            if not body.startswith("-"):
                raise SystemExit(f"{path}: net statement not understood: {body[:80]}")
            net = body.split()[1]
            for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED", body)[1:]:
                layer = part.split()[0]
                points = []
                for x, y in POINT.findall(part):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if x0 == x1 and min(y0, y1) < line_y * units < max(y0, y1) and \
                            x_low * units <= x0 <= x_high * units:
                        nets[net].add(layer)
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--y", type=float, required=True, help="line, um")
    parser.add_argument("--x", type=float, nargs=2, required=True, help="x range, um")
    args = parser.parse_args()
    nets = crossings(args.def_file, args.y, *args.x)
    if not nets:
        print(f"no net crosses y = {args.y} um within x {args.x[0]} to {args.x[1]} um")
    layers = collections.Counter(layer for used in nets.values() for layer in used)
    kinds = collections.Counter()
    for name in nets:
        bare = name.replace("\\", "")
        kind = ("feeder to u_tile3" if "g_tile[3]" in bare else "clock" if "clk" in bare or "tile_feed" in bare
                else "scan" if "scan" in bare else "port repeater" if bare.startswith("port_reach") else "other")
        kinds[kind] += 1
    print(f"{len(nets)} nets cross y = {args.y} um within x {args.x[0]} to {args.x[1]} um")
    for layer, count in sorted(layers.items()):
        print(f"  {layer}: {count}")
    for kind, count in kinds.most_common():
        print(f"  {kind}: {count}")


if __name__ == "__main__":
    sys.exit(main())
