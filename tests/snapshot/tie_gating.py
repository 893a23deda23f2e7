#!/usr/bin/env python3
"""Copy a netlist with the first gating input of a reset race report tied open."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.report) as handle:
        gating = re.search(r"^gating\s+(\S+)/(\w+) \(([01]) in reset\)", handle.read(), re.M)
    if gating is None:
        sys.exit(f"tie_gating: no gating line in {args.report}")
    instance, pin, value = gating.groups()

    with open(args.netlist) as handle:
        text = handle.read()

    # An escaped instance name keeps its backslash and ends at a space.
    name = re.escape(instance) if re.fullmatch(r"\w+", instance) else r"\\" + re.escape(instance) + " "
    start = re.search(r"^\s*\w+\s+" + name + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"tie_gating: no instance {instance} in {args.netlist}")
    end = text.index(");", start.end())
    ports = text[start.end():end]
    tied, count = re.subn(r"\." + pin + r"\((?:\\\S+ |[^()\s]*)\s*\)", f".{pin}(1'b{1 - int(value)})", ports)
    if count != 1:
        sys.exit(f"tie_gating: {instance} has {count} connections of {pin}")

    with open(args.copy, "w") as handle:
        handle.write(text[:start.end()] + tied + text[end:])
    print(f"tie_gating: {instance}/{pin} tied to {1 - int(value)} in {args.copy}")


if __name__ == "__main__":
    main()
