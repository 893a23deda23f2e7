#!/usr/bin/env python3
import argparse
import sys

from layout_views import (KIT_CELL_LEF, KIT_LIBERTY, KIT_TECH_LEF, InputError, liberty_registers, read_def,
                          read_library, read_netlist)


def main():
    parser = argparse.ArgumentParser(description="Loads on each register output of a placed DEF or a netlist.")
    parser.add_argument("design", help="placed DEF (.def) or flat netlist (.v)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's cells")
    parser.add_argument("--liberty", default=str(KIT_LIBERTY))
    parser.add_argument("--max-loads", type=int, default=16)
    arguments = parser.parse_args()

    try:
        library = read_library([KIT_TECH_LEF, KIT_CELL_LEF, *arguments.lef])
        flops, _, _ = liberty_registers(arguments.liberty)
        if arguments.design.endswith(".def"):
            design = read_def(arguments.design)
        else:
            design = read_netlist(arguments.design)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL fanout: {error}")
        return 1

    registers = {name: entry for name, entry in design.instances.items() if entry["master"] in flops}
    if not registers:
        print(f"FAIL fanout: {arguments.design} holds no register")
        return 1

    pin_net = design.pin_net()
    heavy = []
    largest = (0, "")
    try:
        for name, entry in registers.items():
            for pin, direction in library.macros[entry["master"]].pins.items():
                if direction != "OUTPUT" or (name, pin) not in pin_net:
                    continue
                net = pin_net[(name, pin)]
                loads = 0
                for instance, sink in design.nets[net]:
                    if instance is None:
                        loads += design.ports[sink]["direction"] == "OUTPUT"
                    elif (instance, sink) != (name, pin):
                        loads += library.direction(design.instances[instance]["master"], sink) != "OUTPUT"
                largest = max(largest, (loads, f"{name}/{pin}"))
                if loads > arguments.max_loads:
                    heavy.append((loads, f"{name}/{pin}"))
    except InputError as error:
        print(f"FAIL fanout: {error}")
        return 1

    for loads, pin in sorted(heavy, reverse=True):
        print(f"FAIL fanout: {pin} drives {loads} loads (at most {arguments.max_loads})")
    if heavy:
        print(f"FAIL fanout: {len(heavy)} of {len(registers)} registers drive more than {arguments.max_loads} loads")
        return 1
    print(f"PASS fanout: {len(registers)} registers, at most {largest[0]} loads ({largest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
