#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved north by some database units,
as a bad input for the drop-in check: move_pin.py DEF OUT PIN UNITS."""
import re
import sys

source, out, pin, units = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
text = open(source).read()
match = re.search(r'^\s*-\s+' + re.escape(pin) + r'\s.*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                  text, re.M | re.S)
if not match:
    sys.exit(f'{source}: no placed pin {pin}')
start, end = match.span(2)
open(out, 'w').write(text[:start] + str(int(match.group(2)) + units) + text[end:])
