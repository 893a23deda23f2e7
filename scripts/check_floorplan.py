#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from layout_views import (KIT_CELL_LEF, KIT_LIBERTY, KIT_SRAM_LEF, KIT_TECH_LEF, InputError, liberty_registers,
                          read_def, read_library, require)

# TARGETS
LEVELS = {
    "raster_tile": {
        "sides": [("row_*", "west"), ("dose_*", "east"), ("scan_in*", "west"), ("scan_out*", "east"),
                  ("clk", "north")],
        "utilization": (58.0, 3.0),  # target and tolerance in percent of the core
        "top_layer": "Metal4",
        "chains": 8,
        "lefs": [],
    },
    "palmira_rast": {
        "sides": [("clk", "west"), ("rst_n", "west"), ("rec_*", "west"), ("bmp_*", "east"), ("apb_*", "north"),
                  ("scan_*", "north"), ("test_mode", "north")],
        "tiles": ["u_tile0", "u_tile1", "u_tile2", "u_tile3"],
        "channel_um": 25.0,
        "banks": {"0": "FS", "1": "N"},
        "queue": "W",  # upright, pins facing east
        "top_layer": "Metal5",
        "chains": 33,
        "lefs": [KIT_SRAM_LEF, Path("build/raster_tile/abstract/raster_tile.lef")],
    },
}
TILE_MASTER = "raster_tile"
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
EDGE_TOLERANCE_UM = 2.0
SPARE_PREFIX = "spare_"
FIRST_STAGE = re.compile(r"(^|[./])meta($|[$\[.])")


class Report:
    def __init__(self):
        self.failed = 0

    def result(self, passed, item, text):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
        self.failed += not passed


# CHECKS

def check_utilization(report, design, library, target):
    core = 0.0
    for site, _, _, count_x, count_y, _, _ in design.rows:
        if site not in library.sites:
            report.result(False, "utilization", f"site {site} is in no LEF")
            return
        width, height = library.sites[site]
        core += width * height * count_x * count_y
    if core == 0.0:
        report.result(False, "utilization", "the DEF has no rows")
        return
    # Spare cells are counted apart, beside the design's own.
    cells = 0.0
    spares = 0.0
    for name, entry in design.instances.items():
        macro = library.macros[entry["master"]]
        if "SPACER" in macro.kind:
            continue
        if name.startswith(SPARE_PREFIX):
            spares += macro.width * macro.height
        else:
            cells += macro.width * macro.height
    x0, y0, x1, y1 = design.die
    percent = 100.0 * cells / core
    goal, tolerance = target
    report.result(abs(percent - goal) <= tolerance, "utilization",
                  f"{percent:.1f}% of the core ({cells:.0f} of {core:.0f} um2), target {goal:.0f} +/- {tolerance:.0f}; "
                  f"{100.0 * cells / ((x1 - x0) * (y1 - y0)):.1f}% of the die; "
                  f"spare cells {spares:.0f} um2 ({100.0 * spares / core:.1f}% of the core) beside them")


def side_of(design, port):
    x0, y0, x1, y1 = design.die
    x, y = port["x"], port["y"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else None


def check_sides(report, design, rules):
    for pattern, wanted in rules:
        names = sorted(name for name in design.ports if fnmatch.fnmatchcase(name, pattern))
        if not names:
            report.result(False, f"pins/{pattern}", "no port of this name in the DEF")
            continue
        wrong = []
        for name in names:
            port = design.ports[name]
            side = side_of(design, port) if port["x"] is not None else None
            if side != wanted:
                wrong.append(f"{name} ({side or 'not on an edge'})")
        report.result(not wrong, f"pins/{pattern}",
                      f"{len(names)} ports on the {wanted} edge" if not wrong
                      else f"{len(wrong)} of {len(names)} off the {wanted} edge: {', '.join(wrong[:5])}")


def check_tiles(report, design, library, names, channel):
    if TILE_MASTER not in library.macros:
        report.result(False, "tiles", f"no LEF for {TILE_MASTER}")
        return
    macro = library.macros[TILE_MASTER]
    boxes = []
    for name in names:
        entry = design.instances.get(name)
        if entry is None or entry["master"] != TILE_MASTER or entry["x"] is None:
            report.result(False, "tiles", f"{name} is not a placed {TILE_MASTER}")
            return
        turned = entry["orient"] in ("E", "W", "FE", "FW")
        height = macro.width if turned else macro.height
        boxes.append((name, entry["y"], entry["y"] + height))
    for (lower, _, lower_top), (upper, upper_bottom, _) in zip(boxes, boxes[1:]):
        gap = upper_bottom - lower_top
        report.result(0.0 <= gap <= channel, f"channel/{lower}-{upper}",
                      f"{gap:.2f} um between {lower} and {upper} ({upper} above), at most {channel:.0f}")


def check_banks(report, design, orientations):
    banks = {}
    for name, entry in design.instances.items():
        if entry["master"] != SRAM_MASTER:
            continue
        match = re.match(r"u_merge(\d)\W+u_bank([01])\W", name + ".")
        if match:
            banks[(match.group(1), match.group(2))] = (name, entry)
    if len(banks) != 8:
        report.result(False, "macros", f"{len(banks)} stripe-buffer macros found, 8 expected")
        return
    for (slice_index, bank), (name, entry) in sorted(banks.items()):
        wanted = orientations[bank]
        report.result(entry["orient"] == wanted and entry["status"] in ("PLACED", "FIXED"),
                      f"macros/{name}", f"orientation {entry['orient']}, wanted {wanted}")
    for slice_index in "0123":
        upper, lower = banks[(slice_index, "1")][1], banks[(slice_index, "0")][1]
        above = None not in (upper["y"], lower["y"]) and upper["y"] > lower["y"]
        report.result(above, f"macros/pair{slice_index}", "bank 1 above bank 0" if above
                      else "bank 1 is not placed above bank 0")


def check_queue(report, design, orientation):
    found = [(name, entry) for name, entry in design.instances.items()
             if entry["master"] == SRAM_MASTER and re.match(r"u_queue\W", name)]
    if len(found) != 1:
        report.result(False, "macros/queue", f"{len(found)} record-queue macros found, 1 expected")
        return
    name, entry = found[0]
    report.result(entry["orient"] == orientation and entry["status"] in ("PLACED", "FIXED"),
                  f"macros/{name}", f"orientation {entry['orient']}, wanted {orientation}")


def settings_top_layer(paths, level):
    found = set()
    assignment = re.compile(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?+]?=\s*(\S+)", re.M)
    tcl_assignment = re.compile(r"^\s*set\s+(?:::)?(?:env\()?MAX_ROUTING_LAYER\)?\s+\"?(\w+)", re.M)
    command = re.compile(r"set_routing_layers\b[^\n]*-signal\s+(?!\$)\S+?-(\w+)")
    # A table of signal layers by level, such as {raster_tile Metal2-Metal4 ...}
    table = re.compile(rf"\b{level}\s+\w+-(\w+)")
    for path in paths:
        text = require(path).read_text()
        for pattern in (assignment, tcl_assignment, command, table):
            found.update(pattern.findall(text))
    return found


def check_layers(report, design, library, settings, level, top_layer):
    layers = library.routing_layers
    found = settings_top_layer(settings, level)
    if not found:
        report.result(False, "layers/settings", "no signal routing layer setting in " + ", ".join(map(str, settings)))
    else:
        report.result(found == {top_layer}, "layers/settings",
                      f"signals routed up to {', '.join(sorted(found))}, wanted {top_layer}")
    limit = layers.index(top_layer)
    above = sorted(name for name, port in design.ports.items()
                   if port["use"] not in ("POWER", "GROUND")
                   and port["layer"] in layers and layers.index(port["layer"]) > limit)
    above_wires = sorted(layer for layer in design.wire_layers if layer in layers and layers.index(layer) > limit)
    report.result(not above and not above_wires, "layers/def",
                  f"pins and wires up to {top_layer}" if not above and not above_wires
                  else f"above {top_layer}: {', '.join((above + above_wires)[:5])}")


def chain_successors(design, library, pin_net, net, registers, depth=0):
    flops, scan_flops, latches = registers
    found = []
    for instance, pin in design.nets.get(net, []):
        if instance is None:
            if design.ports[pin]["direction"] == "OUTPUT" and pin.startswith("scan_out["):
                found.append(("end", pin))
            continue
        master = design.instances[instance]["master"]
        macro = library.macros[master]
        if master in scan_flops and pin == "SCD":
            found.append(("flop", instance))
        elif master in latches and pin == "D":
            found.append(("latch", instance))
        elif master == TILE_MASTER and pin.startswith("scan_in["):
            found.append(("block", instance, pin))
        elif master not in flops and depth < 16:
            inputs = [name for name, direction in macro.pins.items() if direction == "INPUT"]
            outputs = [name for name, direction in macro.pins.items() if direction == "OUTPUT"]
            if inputs == [pin] and len(outputs) == 1 and (instance, outputs[0]) in pin_net:
                found.extend(chain_successors(design, library, pin_net, pin_net[(instance, outputs[0])],
                                              registers, depth + 1))
    return found


def check_scan(report, design, library, registers, chains):
    flops, scan_flops, latches = registers
    plain = sorted(name for name, entry in design.instances.items()
                   if entry["master"] in flops and entry["master"] not in scan_flops)
    scan = {name for name, entry in design.instances.items()
            if entry["master"] in scan_flops and not name.startswith(SPARE_PREFIX)}
    spare_flops = {name for name, entry in design.instances.items()
                   if entry["master"] in flops and name.startswith(SPARE_PREFIX)}
    report.result(not plain, "scan/flops",
                  f"all {len(scan)} flops are scan flops" if not plain
                  else f"{len(plain)} flops are no scan flops, such as {', '.join(plain[:5])}")

    pin_net = design.pin_net()
    on_chain = {}
    for chain in range(chains):
        start, finish = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in design.ports or finish not in design.ports:
            report.result(False, f"chain/{chain}", f"no port {start} or {finish}")
            continue
        net = design.ports[start]["net"]
        length = 0
        blocks = []
        problem = None
        previous = None
        while problem is None:
            following = chain_successors(design, library, pin_net, net, registers)
            if len(following) != 1:
                problem = f"after {length} flops the chain {'stops' if not following else 'forks'}"
                break
            step = following[0]
            # A synchronizer's first stage may hand the chain only to another flop.
            if step[0] in ("end", "block") and previous and FIRST_STAGE.search(previous):
                problem = f"leaves the synchronizer stage {previous} for {step[-1]}"
                break
            if step[0] == "end":
                if step[1] != finish:
                    problem = f"ends at {step[1]}"
                break
            instance = step[1]
            if step[0] == "block":
                exit_pin = step[2].replace("scan_in", "scan_out")
                blocks.append(f"{instance}/{step[2]}")
                previous = None
            else:
                exit_pin = "Q"
                if step[0] == "flop":
                    if instance in on_chain:
                        problem = f"{instance} is already on chain {on_chain[instance]}"
                        break
                    on_chain[instance] = chain
                    length += 1
                previous = instance
            if (instance, exit_pin) not in pin_net:
                problem = f"{instance}/{exit_pin} drives nothing"
                break
            net = pin_net[(instance, exit_pin)]
        if problem is None and length == 0 and not blocks:
            problem = f"{start} reaches {finish} through no flop"
        report.result(problem is None, f"chain/{chain}",
                      f"{start} to {finish} through {length} flops" + "".join(f" and {block}" for block in blocks)
                      if problem is None else problem)
    stitched_spares = sorted(spare_flops & set(on_chain))
    report.result(not stitched_spares, "scan/spares",
                  f"{len(spare_flops)} spare flops, none on a chain" if not stitched_spares
                  else f"{len(stitched_spares)} spare flops are on a chain, such as {', '.join(stitched_spares[:5])}")
    missing = sorted(scan - set(on_chain))
    report.result(not missing, "scan/stitched",
                  f"every scan flop is on a chain" if not missing
                  else f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:5])}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF and its flow settings.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", help="placed DEF, with the chains stitched")
    parser.add_argument("settings", nargs="+", help="flow settings that give the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's cells")
    parser.add_argument("--liberty", default=str(KIT_LIBERTY))
    arguments = parser.parse_args()
    targets = LEVELS[arguments.level]
    report = Report()

    try:
        library = read_library([KIT_TECH_LEF, KIT_CELL_LEF, *targets["lefs"], *arguments.lef])
        registers = liberty_registers(arguments.liberty)
        design = read_def(arguments.def_file)
        unknown = sorted({entry["master"] for entry in design.instances.values()} - set(library.macros))
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown[:5])}")
        unplaced = [name for name, entry in design.instances.items() if entry["x"] is None]
        report.result(not unplaced, "placed", f"{len(design.instances)} instances placed" if not unplaced
                      else f"{len(unplaced)} instances unplaced, such as {', '.join(unplaced[:5])}")

        if "utilization" in targets:
            check_utilization(report, design, library, targets["utilization"])
        check_sides(report, design, targets["sides"])
        if "tiles" in targets:
            check_tiles(report, design, library, targets["tiles"], targets["channel_um"])
        if "banks" in targets:
            check_banks(report, design, targets["banks"])
        if "queue" in targets:
            check_queue(report, design, targets["queue"])
        check_layers(report, design, library, arguments.settings, arguments.level, targets["top_layer"])
        check_scan(report, design, library, registers, targets["chains"])
    except (InputError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        report.result(False, "inputs", str(error))

    print(f"{'FAIL' if report.failed else 'PASS'} floorplan/{arguments.level}: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
