#!/usr/bin/env python3
"""Copy a scan-stitched netlist with the scan input of one flop tied low."""

import argparse
import re
import sys

FLOP = re.compile(r"(sg13g2_sdf\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S)
SCAN_INPUT = re.compile(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--index", type=int, default=100,
                        help="scan flop to break, counted in file order (default 100)")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    flops = list(FLOP.finditer(text))
    if args.index >= len(flops):
        sys.exit(f"break_chain: only {len(flops)} scan flops in {args.netlist}")
    flop = flops[args.index]
    body = flop.group(3)
    scan_input = SCAN_INPUT.search(body)
    if scan_input is None:
        sys.exit(f"break_chain: {flop.group(2).strip()} has no SCD connection")

    start = flop.start(3)
    broken = body[:scan_input.start()] + ".SCD(1'b0)" + body[scan_input.end():]
    with open(args.copy, "w") as handle:
        handle.write(text[:start] + broken + text[flop.end(3):])
    print(f"break_chain: SCD of {flop.group(2).strip()} tied low, was {scan_input.group(1).strip()}")


if __name__ == "__main__":
    main()
