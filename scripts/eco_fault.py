#!/usr/bin/env python3
"""Bad inputs for the self-tests of the base digest and the ECO comparison.

    eco_fault.py move-cell DEF OUT         one placed cell moved by one site
    eco_fault.py move-wire DEF OUT [SKIP]  one wire of a net moved by one M4 track
"""

import re
import sys

CELL = re.compile(r'^(\s+- (\S+) (\S+) .*\+ PLACED \( )(-?\d+)( -?\d+ \) \w+ ;)$')
WIRE = re.compile(r'^(\s+NEW M4 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \))$')


def main():
    action, source, out = sys.argv[1:4]
    skip = set()
    if len(sys.argv) > 4:
        skip = {line.strip() for line in open(sys.argv[4]) if line.strip()}
    lines = open(source).read().split('\n')
    section = None
    net = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (['COMPONENTS'], ['NETS']):
            section = words[0]
        elif words[:1] == ['END']:
            section = None
        if action == 'move-cell' and section == 'COMPONENTS':
            found = CELL.match(line)
            if found and not re.match(r'^(FILLER|DECAP|TAPCELL)', found.group(3)):
                lines[index] = found.group(1) + str(int(found.group(4)) + 54) + found.group(5)
                print(f'moved cell {found.group(2)} by one site')
                break
        elif action == 'move-wire' and section == 'NETS':
            if line.startswith('    - '):
                net = words[1]
            found = WIRE.match(line)
            if found and net not in skip:
                lines[index] = found.group(1) + str(int(found.group(2)) + 48) + found.group(3)
                print(f'moved an M4 wire of net {net} by one track')
                break
    else:
        sys.exit(f'{source}: nothing found to change for {action}')
    open(out, 'w').write('\n'.join(lines))


if __name__ == '__main__':
    main()
