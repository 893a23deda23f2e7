#!/usr/bin/env python3
"""Write the design files of the 160 MHz speed grade from the 140 MHz grade's.

designs/raster_tile_160.json and designs/palmira_rast_160.json are generated
files: each is its 140 MHz grade's file with clk at 6.25 ns and the flow's
settings and constraints of the 160 MHz level. With --check the script
writes nothing and fails if a generated file differs from what it would
write, or if a 140 MHz file lacks a field that it rewrites.
"""
import argparse
import json
import sys
from pathlib import Path

PERIOD_NS = 6.25
LEVELS = {"raster_tile": "raster_tile_160", "palmira_rast": "palmira_rast_160"}


def fail(text):
    print(f"FAIL grade-designs: {text}")
    sys.exit(1)


def grade_design(source, level, grade_level):
    design = json.loads(source.read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        fail(f"{source} has {len(clocks)} clocks on the port clk, not one")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    flow = design.get("flow")
    if not isinstance(flow, dict) or flow.get("config") != f"flow/settings/{level}" \
            or flow.get("sdc") != [f"constraints/{level}.func.sdc"]:
        fail(f"{source}: flow is not flow/settings/{level} with constraints/{level}.func.sdc")
    flow["config"] = f"flow/settings/{grade_level}"
    flow["sdc"] = [f"constraints/{grade_level}.func.sdc"]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    parser.add_argument("--designs", default="designs", help="folder of the design files")
    args = parser.parse_args()
    folder = Path(args.designs)
    stale = []
    for level, grade_level in LEVELS.items():
        source = folder / f"{level}.json"
        target = folder / f"{grade_level}.json"
        if not source.is_file():
            fail(f"missing {source}")
        text = grade_design(source, level, grade_level)
        if args.check:
            if not target.is_file() or target.read_text() != text:
                stale.append(str(target))
        else:
            target.write_text(text)
    if stale:
        fail(f"{', '.join(stale)} differ from what scripts/grade_designs.py writes")
    print(f"PASS grade-designs: {', '.join(f'{v}.json' for v in LEVELS.values())}"
          + (" equal what the script writes" if args.check else " written"))


if __name__ == "__main__":
    main()
