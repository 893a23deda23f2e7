#!/usr/bin/env python3
"""The five worst setup and hold paths of a sign-off run, for its run record.

Reads the setup and hold path reports that a whole sign-off run writes for
each mode and corner (timing/MODE/CORNER/setup.rpt and hold.rpt under its
folder), keeps the worst slack of each pair of start and end points, and
prints the worst five of each side with mode, corner and path group. The
reports list the worst paths of each path group, so the five are the
level's worst among the listed paths.

A missing report, a path without a slack line or a run with no path at all
stops the script with status 1.

usage: worst_paths.py RUN_FOLDER [--count N]
"""
import argparse
import pathlib
import re
import sys

START = re.compile(r"^Startpoint: (\S+)")
END = re.compile(r"^Endpoint: (\S+)")
GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(report, mode, corner):
    paths = []
    current = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        match = START.match(line)
        if match:
            if current is not None:
                fail(f"{report}:{current['line']}: path without a slack line")
            current = {"start": match.group(1), "line": number, "end": None, "group": None}
            continue
        if current is None:
            continue
        match = END.match(line)
        if match:
            current["end"] = match.group(1)
            continue
        match = GROUP.match(line)
        if match:
            current["group"] = match.group(1).strip()
            continue
        match = SLACK.match(line)
        if match:
            if current["end"] is None:
                fail(f"{report}:{current['line']}: path without an end point")
            current.update(slack=float(match.group(1)), mode=mode, corner=corner)
            paths.append(current)
            current = None
    if current is not None:
        fail(f"{report}:{current['line']}: path without a slack line")
    return paths


def worst(paths, count):
    best = {}
    for path in paths:
        key = (path["start"], path["end"])
        if key not in best or path["slack"] < best[key]["slack"]:
            best[key] = path
    return sorted(best.values(), key=lambda path: path["slack"])[:count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    corners = sorted(path for path in timing.glob("*/*") if path.is_dir())
    if not corners:
        fail(f"no mode and corner folders under {timing}")
    for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        paths = []
        for folder in corners:
            report = folder / name
            if not report.is_file():
                fail(f"{report} is missing")
            paths += read_paths(report, folder.parent.name, folder.name)
        if not paths:
            fail(f"no {side} path in the reports under {timing}")
        print(f"{side}: worst {args.count} of {len(paths)} listed paths")
        for path in worst(paths, args.count):
            print(f"  {path['slack']:+.3f} ns  {path['mode']}/{path['corner']}  [{path['group']}]  "
                  f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
