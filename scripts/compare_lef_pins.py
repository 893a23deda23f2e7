#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    pins = {}
    macro_size = None
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'SIZE' and name is None:
                macro_size = ' '.join(words[1:])
            if words[0] == 'PIN' and name is None:
                name = words[1]
                body = []
                continue
            if name is not None:
                if words[0] == 'END' and len(words) > 1 and words[1] == name:
                    pins[name] = body
                    name = None
                    continue
                body.append(' '.join(words))
    if name is not None:
        sys.exit(f'FAIL lef-pins: {path}: pin {name} has no END')
    return macro_size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    arguments = parser.parse_args()
    start_size, start = read_pins(arguments.start)
    final_size, final = read_pins(arguments.final)
    if not start or not final:
        sys.exit('FAIL lef-pins: no pins read')
    # The antenna figures describe the wires inside behind a pin, which a
    # rerouted net changes; they are listed but do not fail the check.
    def pin_lines(body):
        return [line for line in body if not line.startswith('ANTENNA')]

    faults = []
    antennas = []
    if start_size != final_size:
        faults.append(f'macro size {start_size} against {final_size}')
    for name in sorted(set(start) | set(final)):
        if name not in final:
            faults.append(f'{name}: missing in {arguments.final}')
        elif name not in start:
            faults.append(f'{name}: not in {arguments.start}')
        elif pin_lines(start[name]) != pin_lines(final[name]):
            faults.append(f'{name}: differs')
        elif any(line.startswith('ANTENNA') for line in start[name]) and start[name] != final[name]:
            antennas.append(name)
    shapes = sum(sum(1 for line in body if re.match(r'(RECT|POLYGON)\b', line)) for body in start.values())
    print(f'pins {len(start)} start, {len(final)} final; {shapes} port shapes compared')
    if antennas:
        print(f'antenna figures of the wires inside differ on {len(antennas)} pins: {" ".join(antennas)}')
    for fault in faults[:20]:
        print(f'  {fault}')
    if faults:
        print(f'FAIL lef-pins: {len(faults)} differences')
        return 1
    print(f'PASS lef-pins: every pin as in {arguments.start}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
