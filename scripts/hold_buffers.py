#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist by the pin that each one serves."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
DECLARATION = ('module', 'input', 'output', 'inout', 'wire', 'assign')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'Z'}
PASSING = re.compile(r'sg13g2_(buf|dlygate)')


def fail(text):
    print(f'FAIL hold_buffers: {text}')
    sys.exit(1)


def unit(name):
    name = name.lstrip('\\')
    return name.split('.')[0] if '.' in name else 'top'


def end_kind(master, pin):
    if master.startswith('RM_IHPSG13'):
        return 'SRAM input'
    if master.startswith('sg13g2_sdf'):
        return {'SCD': 'scan input', 'D': 'register input'}.get(pin, 'register ' + pin)
    if master.startswith('sg13g2_'):
        return 'logic'
    return 'block ' + master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--pattern', default=r'hold\d+$')
    parser.add_argument('--lef', required=True, help='cell LEF, for the areas')
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        fail(str(error))
    if 'endmodule' not in text:
        fail(f'{args.netlist} has no endmodule')

    masters = {}
    output_net = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in DECLARATION:
            continue
        masters[name] = master
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            if pin in OUTPUTS:
                output_net.setdefault(name, net)
            else:
                # A bus pin may take a concatenation of nets.
                for member in net.strip('{}').split(','):
                    if member.strip():
                        loads[member.strip()].append((name, pin))

    hold = re.compile(args.pattern)
    buffers = [name for name in masters if hold.match(name.lstrip('\\'))]
    if not buffers:
        fail(f'no instance of {args.netlist} matches {args.pattern}')
    try:
        lef = open(args.lef).read()
    except OSError as error:
        fail(str(error))
    area = {}
    for cell, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', lef, re.S):
        area[cell] = float(width) * float(height)

    # Each buffer is counted once, at the first pin past the hold buffers,
    # other buffers and delay cells that its output reaches.
    by_kind = collections.Counter()
    by_unit = collections.Counter()
    cells = collections.Counter()
    for name in buffers:
        cells[masters[name]] += 1
        if name not in output_net:
            fail(f'{name} drives no net')
        nets = [output_net[name]]
        end = None
        seen = set()
        while nets and end is None:
            net = nets.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if hold.match(load.lstrip('\\')) or PASSING.match(masters[load]):
                    if load in output_net:
                        nets.append(output_net[load])
                else:
                    end = (load, pin)
                    break
        if end is None:
            kind, where = 'port', re.sub(r'\[\d+\]$', '', net.lstrip('\\'))
        else:
            kind, where = end_kind(masters[end[0]], end[1]), unit(end[0])
        by_kind[kind] += 1
        by_unit[(where, kind)] += 1

    total_area = 0.0
    for cell, count in cells.items():
        if cell not in area:
            fail(f'{cell} is not in {args.lef}')
        total_area += count * area[cell]
    print(f'hold_buffers {len(buffers)}  area_um2 {total_area:.0f}  '
          + '  '.join(f'{cell} {count}' for cell, count in sorted(cells.items())))
    for kind, count in by_kind.most_common():
        print(f'  {kind:20s} {count:5d}')
    for (where, kind), count in by_unit.most_common(40):
        print(f'  {where:14s} {kind:20s} {count:5d}')
    print(f'PASS hold_buffers: {len(buffers)} counted')


if __name__ == '__main__':
    main()
