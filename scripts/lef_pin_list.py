#!/usr/bin/env python3
"""Write the pins of a LEF macro as a list that compare_lef_pins.py reads."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('--label', required=True, help='what the LEF is, for the header')
    arguments = parser.parse_args()

    # The antenna figures follow the wires inside the block, so they are left out.
    lines = [f'# Pins of {arguments.label}, written by scripts/lef_pin_list.py; antenna figures left out.']
    name = None
    size = None
    with open(arguments.lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'SIZE' and name is None and size is None:
                size = ' '.join(words)
                lines.append(size)
            elif words[0] == 'PIN' and name is None:
                name = words[1]
                lines.append(f'PIN {name}')
            elif name is not None:
                if words[0] == 'END' and len(words) > 1 and words[1] == name:
                    lines.append(f'END {name}')
                    name = None
                elif not words[0].startswith('ANTENNA'):
                    lines.append('  ' + ' '.join(words))
    if name is not None or size is None:
        print(f'FAIL lef-pin-list: {arguments.lef} has no SIZE or an unfinished pin')
        return 1
    pins = sum(1 for line in lines if line.startswith('PIN '))
    if pins == 0:
        print(f'FAIL lef-pin-list: no pins in {arguments.lef}')
        return 1
    sys.stdout.write('\n'.join(lines) + '\n')
    print(f'{pins} pins', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())
