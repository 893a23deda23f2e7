#!/usr/bin/env python3
import argparse
import re
import sys

CHECKS = ('setup_rising', 'hold_rising')
CHECK_TABLES = ('rise_constraint', 'fall_constraint')
DELAY_TABLES = ('cell_rise', 'cell_fall')


def fail(text):
    print(f'FAIL tile-views: {text}')
    sys.exit(1)


def read_scan_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'{path} does not read: {error.strerror}')
    pins = {'scan_in': [], 'scan_out': []}
    for name in re.findall(r'^\s*PIN\s+(\S+)\s*$', text, re.M):
        match = re.fullmatch(r'(scan_in|scan_out)\[(\d+)\]', name)
        if match:
            pins[match.group(1)].append(name)
    for port, names in pins.items():
        if not names:
            fail(f'{path} has no {port} pin')
    return pins


# LIBERTY
# Only the nesting of groups and the simple attributes inside a timing
# group are read. Every brace must close, so a cut file stops the check.
def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f'{path} does not read: {error.strerror}')
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(')
    stack = []
    pins = {}
    clocks = set()
    position = 0
    for match in token.finditer(text):
        position = match.end()
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append([group, name, {}, set()])
            if group == 'pin':
                pins.setdefault(name, [])
        elif match.group(0) == '}':
            if not stack:
                fail(f'{path}: a brace closes no group, near character {match.start()}')
            group, name, attributes, tables = stack.pop()
            if group == 'timing' and stack and stack[-1][0] == 'pin':
                pins[stack[-1][1]].append((attributes.get('related_pin'), attributes.get('timing_type'), tables))
            elif group in CHECK_TABLES + DELAY_TABLES and stack and stack[-1][0] == 'timing':
                if attributes.get('values'):
                    stack[-1][3].add(group)
        elif match.group(3) and stack:
            value = match.group(4).strip().strip('"')
            stack[-1][2][match.group(3)] = value
            if stack[-1][0] == 'pin' and match.group(3) == 'clock' and value == 'true':
                clocks.add(stack[-1][1])
        elif match.group(5) == 'values' and stack:
            stack[-1][2]['values'] = True
    if stack:
        fail(f'{path}: group {stack[-1][0]}({stack[-1][1]}) has no end')
    if not pins:
        fail(f'{path} has no pin group')
    return pins, clocks


def judge(path, scan_pins, clock):
    pins, clocks = read_view(path)
    faults = []
    if clock not in clocks:
        faults.append(f'{clock} is not a clock pin')
    for name in scan_pins['scan_in']:
        arcs = pins.get(name, [])
        for check in CHECKS:
            if not any(related == clock and kind == check and tables for related, kind, tables in arcs):
                faults.append(f'{name} has no {check.split("_")[0]} arc on {clock}')
    for name in scan_pins['scan_out']:
        arcs = pins.get(name, [])
        if not any(related == clock and kind == 'rising_edge' and tables & set(DELAY_TABLES)
                   for related, kind, tables in arcs):
            faults.append(f'{name} has no clock-to-output arc on {clock}')
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--clock', default='clk')
    parser.add_argument('views', nargs='+')
    arguments = parser.parse_args()

    scan_pins = read_scan_pins(arguments.lef)
    failed = 0
    for path in arguments.views:
        faults = judge(path, scan_pins, arguments.clock)
        if faults:
            failed += 1
            print(f'{path}: {len(faults)} missing arcs')
            for fault in faults[:20]:
                print(f'  {fault}')
        else:
            print(f'{path}: setup and hold on {len(scan_pins["scan_in"])} scan_in bits, '
                  f'clock-to-output on {len(scan_pins["scan_out"])} scan_out bits, all on {arguments.clock}')
    if failed:
        fail(f'{failed} of {len(arguments.views)} views lack scan arcs')
    print(f'PASS tile-views: every scan pin of {arguments.lef} has its arcs in {len(arguments.views)} views')
    return 0


if __name__ == '__main__':
    sys.exit(main())
