import argparse
import re
from collections import Counter

from splice import read_nets, wiring

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def layer_lengths(paths):
    """Wire length by layer in database units, and via count by via name."""
    lengths = Counter()
    vias = Counter()
    for path in paths:
        tokens = path.split()
        layer = tokens[0]
        points = []
        x = y = None
        for match in POINT.finditer(path):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
        for token in tokens:
            if token.startswith("Via") or token.startswith("TopVia"):
                vias[token.split("_")[0]] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--units", type=int, default=1000, help="database units a micron")
    options = parser.parse_args()

    start_lines, start = read_nets(options.start)
    eco_lines, eco = read_nets(options.eco)
    changed = sorted(name for name in set(start) | set(eco)
                     if name not in start or name not in eco
                     or start_lines[start[name][0]:start[name][1] + 1] != eco_lines[eco[name][0]:eco[name][1] + 1])

    total_added = Counter()
    total_removed = Counter()
    print(f"{'net':40} {'layer':10} {'removed_um':>10} {'added_um':>10} {'vias_removed':>12} {'vias_added':>10}")
    for name in changed:
        old = wiring(start_lines[start[name][0]:start[name][1] + 1])[1] if name in start else []
        new = wiring(eco_lines[eco[name][0]:eco[name][1] + 1])[1] if name in eco else []
        removed = Counter(old) - Counter(new)
        added = Counter(new) - Counter(old)
        removed_length, removed_vias = layer_lengths(removed.elements())
        added_length, added_vias = layer_lengths(added.elements())
        for layer in sorted(set(removed_length) | set(added_length) | set(removed_vias) | set(added_vias)):
            print(f"{name:40} {layer:10} {removed_length[layer] / options.units:10.2f} "
                  f"{added_length[layer] / options.units:10.2f} {removed_vias[layer]:12d} {added_vias[layer]:10d}")
        total_removed.update({layer: value / options.units for layer, value in removed_length.items()})
        total_added.update({layer: value / options.units for layer, value in added_length.items()})
        total_removed.update({layer: value for layer, value in removed_vias.items()})
        total_added.update({layer: value for layer, value in added_vias.items()})
    print()
    print(f"nets_changed {len(changed)}")
    for layer in sorted(set(total_added) | set(total_removed)):
        unit = "" if layer.startswith(("Via", "TopVia")) else " um"
        print(f"{layer:10} removed {total_removed[layer]:8.2f}{unit}  added {total_added[layer]:8.2f}{unit}  "
              f"net {total_added[layer] - total_removed[layer]:+8.2f}{unit}")


if __name__ == "__main__":
    main()
