#!/usr/bin/env python3
"""Writes a copy of a LEF abstract with every rectangle of one pin moved
north, as a bad input for the LEF comparison: move_lef_pin.py LEF OUT PIN UM."""
import re
import sys

source, out, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(source).read().splitlines(keepends=True)
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ['PIN', pin]:
        inside = True
    elif words[:2] == ['END', pin]:
        inside = False
    elif inside and words and words[0] == 'RECT':
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        indent = re.match(r'\s*', line).group(0)
        values = (x1, y1 + shift, x2, y2 + shift)
        lines[index] = indent + 'RECT  ' + ' '.join(f'{value:.4f}'.rstrip('0').rstrip('.') for value in values) + ' ;\n'
        moved += 1
if not moved:
    sys.exit(f'{source}: no rectangle of pin {pin}')
open(out, 'w').write(''.join(lines))
