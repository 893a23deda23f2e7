#!/usr/bin/env python3

import argparse
import json
import re
import sys

RAIL_LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^\s*([0-9.]+) %")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path}: no ir check in the report")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if match is None:
            raise ValueError(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check lists no supply net")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level, block first")
    parser.add_argument("--limit", type=float, default=RAIL_LIMIT_PCT)
    arguments = parser.parse_args()

    levels = []
    try:
        for path in arguments.reports:
            levels.append(rail_drops(path))
    except (OSError, ValueError) as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    rails = sorted(set().union(*(drops for _, drops in levels)))
    failed = False
    for rail in rails:
        missing = [name for name, drops in levels if rail not in drops]
        if missing:
            print(f"FAIL ir_sum: {rail} has no drop in {', '.join(missing)}")
            failed = True
            continue
        parts = " + ".join(f"{drops[rail]:.3f} ({name})" for name, drops in levels)
        total = sum(drops[rail] for _, drops in levels)
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir_sum: {rail} {parts} = {total:.3f} % (at most {arguments.limit})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
