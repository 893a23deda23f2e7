#!/usr/bin/env python3

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
DECLARATION = {'module', 'input', 'output', 'inout', 'wire', 'assign'}
PASSING = re.compile(r'sg13g2_(buf|dlygate)')
CHECKS = re.compile(r'(hold|removal|setup|recovery)_(rising|falling)')

LIBERTY_ITEM = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(([^()]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
    r'|\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;', re.S)


def fail(text):
    print(f'FAIL hold_table: {text}')
    sys.exit(1)


def plain(name):
    return name.lstrip('\\')


def base(name):
    return re.sub(r'\[[^\]]*\]$', '', plain(name))


# LIBERTY
# For each cell and pin (bus members under the bus name): direction, clock
# flag, and the clock pins that its timing checks relate to.
def read_liberty(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    stack = []
    cell = pin = None
    related = kind = None
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append(group)
            if group == 'cell':
                cell = cells.setdefault(name, {'pins': {}, 'gate': False})
            elif group in ('pin', 'bus') and cell is not None and 'pin' not in stack[:-1]:
                pin = cell['pins'].setdefault(base(name), {'direction': '', 'clock': False, 'checks': set()})
            elif group == 'timing':
                related = kind = None
        elif close:
            if not stack:
                fail(f'{path}: unbalanced braces')
            group = stack.pop()
            if group == 'timing' and pin is not None and kind and related and CHECKS.fullmatch(kind):
                pin['checks'].update(related.split())
            elif group in ('pin', 'bus') and 'pin' not in stack and 'bus' not in stack:
                pin = None
            elif group == 'cell':
                cell = None
        elif attribute:
            value = value.strip().strip('"')
            if attribute == 'clock_gating_integrated_cell' and cell is not None:
                cell['gate'] = True
            elif pin is not None and attribute == 'direction' and not pin['direction']:
                pin['direction'] = value
            elif pin is not None and attribute == 'clock':
                pin['clock'] = value == 'true'
            elif attribute == 'related_pin':
                related = value
            elif attribute == 'timing_type':
                kind = value
    if stack:
        fail(f'{path} ends inside a {stack[-1]} group')


# NETLIST
def read_netlist(path, cells):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    if not re.search(r'^\s*endmodule\b', text, re.M):
        fail(f'{path} has no endmodule')
    if len(re.findall(r'^\s*module\b', text, re.M)) != 1:
        fail(f'{path} does not hold exactly one module')

    inputs, outputs = set(), set()
    for direction, high, low, name in PORT.findall(text):
        bits = [name] if not high else [f'{name}[{bit}]' for bit in range(min(int(high), int(low)),
                                                                          max(int(high), int(low)) + 1)]
        (inputs if direction == 'input' else outputs).update(bits)

    masters = {}
    pins = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in DECLARATION:
            continue
        if master not in cells:
            if body.strip():
                fail(f'{name} is a {master}, which no Liberty file describes')
            continue
        masters[name] = master
        pins[name] = {}
        for pin, connection in CONNECTION.findall(body):
            info = cells[master]['pins'].get(pin)
            if info is None:
                fail(f'{name} ({master}) has a pin {pin} that its Liberty view lacks')
            # A bus takes its nets most significant bit first.
            members = [net.strip() for net in connection.strip('{}').split(',')]
            bits = {net: f'{pin}[{len(members) - 1 - place}]' if len(members) > 1 else pin
                    for place, net in enumerate(members) if net and not net[0].isdigit()}
            pins[name][pin] = list(bits)
            for net, bit in bits.items():
                if info['direction'] == 'output':
                    if net in drivers:
                        fail(f'{net} is driven by {drivers[net][0]} and {name}')
                    drivers[net] = (name, bit)
                else:
                    loads[net].append((name, bit))
    return masters, pins, drivers, loads, inputs, outputs


class Design:
    def __init__(self, netlist, liberty, pattern):
        self.cells = {}
        for path in liberty:
            read_liberty(path, self.cells)
        (self.masters, self.pins, self.drivers, self.loads,
         self.inputs, self.outputs) = read_netlist(netlist, self.cells)
        self.hold = re.compile(pattern)
        self.clock_of = {}

    def pin_info(self, inst, pin):
        return self.cells[self.masters[inst]]['pins'][base(pin)]

    def is_macro(self, inst):
        return not self.masters[inst].startswith('sg13g2_')

    def is_sequential(self, inst):
        cell = self.cells[self.masters[inst]]
        return cell['gate'] or any(info['checks'] for info in cell['pins'].values())

    def is_passing(self, inst):
        return bool(self.hold.match(plain(inst)) or PASSING.match(self.masters[inst]))

    def output_nets(self, inst):
        return [net for pin, nets in self.pins[inst].items()
                if self.pin_info(inst, pin)['direction'] == 'output' for net in nets]

    def input_nets(self, inst):
        return [net for pin, nets in self.pins[inst].items()
                if self.pin_info(inst, pin)['direction'] == 'input' for net in nets]

    def unit(self, inst):
        name = plain(inst)
        if self.masters[inst].startswith('RM_') or ('.' not in name and self.is_macro(inst)):
            return name
        return name.split('.')[0] if '.' in name else 'top'

    # CLOCK TRACE
    # Back from a clock pin through buffers, inverters and clock gates to a
    # clock port.
    def clock(self, net, what):
        trail = []
        gated = False
        while net not in self.clock_of:
            if net in self.inputs:
                self.clock_of[net] = (base(net), False)
                break
            if net in trail:
                fail(f'the clock of {what} runs in a loop at {net}')
            trail.append(net)
            if net not in self.drivers:
                fail(f'the clock of {what} stops at {net}, which nothing drives')
            inst, pin = self.drivers[net]
            cell = self.cells[self.masters[inst]]
            if cell['gate']:
                clocks = [nets[0] for name, nets in self.pins[inst].items()
                          if cell['pins'][name]['clock'] and nets]
            elif not self.is_macro(inst) and not self.is_sequential(inst):
                clocks = self.input_nets(inst)
            else:
                clocks = []
            if len(clocks) != 1:
                fail(f'the clock of {what} passes {plain(inst)} ({self.masters[inst]}), '
                     'which is no buffer, inverter or clock gate')
            gated = gated or cell['gate']
            net = clocks[0]
        clock, behind = self.clock_of[net]
        gated = gated or behind
        for net in trail:
            self.clock_of[net] = (clock, gated)
        return clock, gated

    def capture(self, inst, pin):
        related = sorted(self.pin_info(inst, pin)['checks'])
        if not related:
            return None, False
        nets = self.pins[inst].get(related[0])
        if not nets:
            fail(f'{plain(inst)}/{related[0]} is on no net')
        return self.clock(nets[0], f'{plain(inst)}/{pin}')

    # START
    def start(self, name):
        net = self.pins[name]['A'][0]
        seen = set()
        while True:
            if net in self.inputs:
                return ('port', base(net))
            if net not in self.drivers:
                fail(f'{name} leads nowhere: {net} behind it has no driver')
            inst, pin = self.drivers[net]
            if not self.is_passing(inst):
                return (inst, pin)
            if inst in seen:
                fail(f'{name} sits on a loop of buffers at {plain(inst)}')
            seen.add(inst)
            net = self.pins[inst]['A'][0]

    # LAUNCH CLOCKS
    # The clocks of the registers and macros behind a net, through logic.
    def launch(self, net):
        clocks = set()
        nets, seen = [net], set()
        while nets:
            net = nets.pop()
            if net in seen or net in self.inputs:
                continue
            seen.add(net)
            if net not in self.drivers:
                continue
            inst, pin = self.drivers[net]
            if self.is_sequential(inst) or self.is_macro(inst):
                for name, info in self.cells[self.masters[inst]]['pins'].items():
                    if info['clock'] and self.pins[inst].get(name):
                        clocks.add(self.clock(self.pins[inst][name][0], plain(inst))[0])
            else:
                nets.extend(self.input_nets(inst))
        return clocks

    # END
    # Forward from a buffer through buffers and logic to every pin with a
    # timing check and every output port.
    def ends(self, name):
        found = set()
        nets, seen = list(self.output_nets(name)), set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.add(('port', net))
            for inst, pin in self.loads.get(net, []):
                if self.pin_info(inst, pin)['checks'] or self.is_macro(inst) or self.is_sequential(inst):
                    found.add((inst, pin))
                else:
                    nets.extend(self.output_nets(inst))
        if not found:
            fail(f'{name} leads nowhere: no register, macro pin or output port past '
                 + ', '.join(self.output_nets(name)))
        return found

    def end_kind(self, inst, pin):
        master = self.masters[inst]
        if master.startswith('RM_'):
            return 'SRAM input'
        if self.is_macro(inst):
            return 'tile input'
        if self.cells[master]['gate']:
            return 'clock gate ' + pin
        return {'D': 'register D', 'SCD': 'scan input', 'SCE': 'scan enable',
                'RESET_B': 'register reset'}.get(pin, 'register ' + pin)

    # CLOCK BRANCH
    # The capturing clock and the part of the tree at the end: a register
    # leaf (behind a clock gate or not), an SRAM clock pin, a tile's clk pin.
    # An output port takes the clock of the registers that launch into it.
    def describe(self, end, start):
        inst, pin = end
        if inst == 'port':
            launch = self.launch(self.pins[start]['A'][0])
            clocks = '+'.join(sorted(launch)) or 'no clock'
            return base(pin), 'output port', f'{clocks} output port'
        clock, gated = self.capture(inst, pin)
        if clock is None:
            return self.unit(inst), 'unchecked ' + pin, 'no check'
        kind = self.end_kind(inst, pin)
        if kind == 'SRAM input':
            branch = f'{clock} SRAM {sorted(self.pin_info(inst, pin)["checks"])[0]}'
        elif kind == 'tile input':
            branch = f'{clock} {plain(inst)} clk'
        elif kind.startswith('clock gate'):
            branch = f'{clock} clock gate'
        else:
            branch = f'{clock} {"gated " if gated else ""}register'
        return self.unit(inst), kind, branch


# A chain that reaches ends of several kinds is counted at the kind that
# asks for the most hold in the views: SRAM inputs first, registers last.
RANK = ['SRAM input', 'tile input', 'output port', 'clock gate', 'register D', 'register reset', 'scan input']


def rank(kind):
    return next((place for place, name in enumerate(RANK) if kind.startswith(name)), len(RANK))


def merged(values):
    values = sorted(set(values))
    if len(values) == 1:
        return values[0]
    common = values[0].split('.')
    for value in values[1:]:
        parts = value.split('.')
        while common and parts[:len(common)] != common:
            common.pop()
    return '.'.join(common) + '.*' if common else 'several'


def table(title, rows, width):
    print(f'\n{title}')
    for key, (buffers, ends) in rows:
        cells = key if isinstance(key, tuple) else (key,)
        print('  ' + '  '.join(f'{cell:{size}s}' for cell, size in zip(cells, width)) + f'  {buffers:6d} {ends:6d}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True,
                        help='Liberty of the cells, SRAM and tile, once a file')
    parser.add_argument('--pattern', default=r'^hold[0-9]+$')
    parser.add_argument('--groups', type=int, default=0, help='rows of the group table, 0 for all')
    args = parser.parse_args()

    design = Design(args.netlist, args.liberty, args.pattern)
    buffers = sorted(name for name in design.masters if design.hold.match(plain(name)))
    if not buffers:
        fail(f'no instance of {args.netlist} matches {args.pattern}')

    # GROUPS
    groups = collections.defaultdict(lambda: [0, set()])
    by_start = collections.defaultdict(lambda: [0, set()])
    by_end = collections.defaultdict(lambda: [0, set()])
    by_branch = collections.defaultdict(lambda: [0, set()])
    several = 0
    for name in buffers:
        if 'A' not in design.pins[name] or not design.output_nets(name):
            fail(f'{name} is not wired as a buffer')
        driver, pin = design.start(name)
        start = f'port {pin}' if driver == 'port' else design.unit(driver)
        ends = design.ends(name)
        described = {end: design.describe(end, name) for end in ends}
        first = min(rank(kind) for unit, kind, branch in described.values())
        kept = {end: row for end, row in described.items() if rank(row[1]) == first}
        several += len(kept) < len(described)
        unit, kind, branch = (merged(column) for column in zip(*kept.values()))
        endpoints = {f'{plain(inst)}/{pin}' for inst, pin in kept}
        for counter, key in ((groups, (start, unit, kind, branch)), (by_start, start),
                             (by_end, (unit, kind)), (by_branch, branch)):
            counter[key][0] += 1
            counter[key][1].update(endpoints)

    def ranked(counter):
        rows = [(key, (value[0], len(value[1]))) for key, value in counter.items()]
        return sorted(rows, key=lambda row: (-row[1][0], row[0]))

    cells = collections.Counter(design.masters[name] for name in buffers)
    print(f'hold_table {args.netlist}: {len(buffers)} hold buffers  '
          + '  '.join(f'{cell} {count}' for cell, count in sorted(cells.items())))
    print('columns: start unit, end unit, end pin, clock branch, buffers, end pins served')
    rows = ranked(groups)
    table('by group', rows[:args.groups] if args.groups else rows, (16, 28, 16, 24))
    table('by start unit', ranked(by_start), (16,))
    table('by end unit', ranked(by_end), (28, 16))
    table('by clock branch', ranked(by_branch), (24,))
    print(f'\nPASS hold_table: {len(buffers)} buffers in {len(groups)} groups; '
          f'{several} reach ends of several kinds and are counted at the first of {", ".join(RANK)}')


if __name__ == '__main__':
    main()
