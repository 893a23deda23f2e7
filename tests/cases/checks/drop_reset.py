#!/usr/bin/env python3
"""Copy an RTL file with the reset assignment of one register taken out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("register")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()

    # Only an assignment inside an "if (!rst_n)" branch is taken, so that the
    # register's other assignments stay as they are.
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
    in_reset = False
    removed = None
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\bend\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            removed = number
            break

    if removed is None:
        sys.exit(f"drop_reset: no reset assignment of {args.register} in {args.source}")
    with open(args.copy, "w") as handle:
        handle.writelines(lines[:removed] + lines[removed + 1:])
    print(f"drop_reset: line {removed + 1} of {args.source} left out: {lines[removed].strip()}")


if __name__ == "__main__":
    main()
