#!/usr/bin/env python3
"""Drop-in check: a layout's outline and pins against a reference block.

    check_dropin.py LAYOUT REFERENCE

LAYOUT is a DEF. REFERENCE is the LEF abstract of the block whose slot the
layout takes, or that block's DEF. The check passes when the outline has the
same size and every pin of either side is on the other with the same
direction, layer and shapes (to the database unit), and fails on anything it
cannot read. It prints one PASS or FAIL line a finding and a closing line.
"""

import re
import sys

# DEF orientation as a function of (x, y)
ORIENT = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


def read_def(path):
    text = open(path).read()
    units = re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;', text, re.M)
    die = re.search(r'^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;', text, re.M)
    section = re.search(r'^PINS\s+(\d+)\s*;(.*?)^END PINS', text, re.M | re.S)
    if not units or not die or not section:
        raise ReadError(f'{path}: no UNITS, DIEAREA or PINS section')
    dbu = int(units.group(1))
    lx, ly, ux, uy = (int(value) for value in die.groups())
    pins = {}
    statements = [s for s in re.split(r';\s*\n', section.group(2)) if s.strip()]
    current = None
    for statement in statements:
        statement = statement.strip()
        head = re.match(r'-\s+(\S+)', statement)
        if head:
            name = head.group(1).replace('\\', '')
            direction = re.search(r'\+\s*DIRECTION\s+(\w+)', statement)
            current = pins.setdefault(name, {'direction': direction.group(1) if direction else None,
                                             'shapes': set()})
        if current is None:
            raise ReadError(f'{path}: pin statement before a pin name: {statement[:60]}')
        # each + PORT block: layers with rectangles, then a placement
        for port in re.split(r'\+\s*PORT\b', statement)[1:] or [statement]:
            layers = re.findall(r'\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?(?:SPACING\s+\d+\s*)?'
                                r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', port)
            place = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)', port)
            if not layers:
                continue
            if not place:
                raise ReadError(f'{path}: pin {name} has shapes without a placement')
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENT:
                raise ReadError(f'{path}: pin {name} has orientation {orient}')
            for layer, *corners in layers:
                x1, y1, x2, y2 = (int(value) for value in corners)
                a = ORIENT[orient](x1, y1)
                b = ORIENT[orient](x2, y2)
                current['shapes'].add((layer, min(a[0], b[0]) + px - lx, min(a[1], b[1]) + py - ly,
                                       max(a[0], b[0]) + px - lx, max(a[1], b[1]) + py - ly))
    return dbu, (ux - lx, uy - ly), pins


def read_lef(path, dbu):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    if not size:
        raise ReadError(f'{path}: no SIZE')
    to_dbu = lambda value: int(round(float(value) * dbu))
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        name = match.group(1).replace('\\', '')
        body = match.group(2)
        direction = re.search(r'DIRECTION\s+(\w+)', body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
            if layer_match:
                layer = layer_match.group(1)
                continue
            rect = re.match(r'\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;', line)
            if rect:
                if layer is None:
                    raise ReadError(f'{path}: pin {name} has a RECT before a LAYER')
                x1, y1, x2, y2 = (to_dbu(value) for value in rect.groups())
                shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif re.match(r'\s*(POLYGON|VIA)\b', line):
                raise ReadError(f'{path}: pin {name} has a shape this check does not read: {line.strip()}')
        pins[name] = {'direction': direction.group(1) if direction else None, 'shapes': shapes}
    if not pins:
        raise ReadError(f'{path}: no PIN')
    return (to_dbu(size.group(1)), to_dbu(size.group(2))), pins


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    layout, reference = sys.argv[1:]
    try:
        dbu, size, pins = read_def(layout)
        if reference.lower().endswith('.lef'):
            ref_size, ref_pins = read_lef(reference, dbu)
        else:
            ref_dbu, ref_size, ref_pins = read_def(reference)
            if ref_dbu != dbu:
                raise ReadError(f'{reference}: {ref_dbu} units a micron, the layout has {dbu}')
    except (OSError, ReadError) as error:
        print(f'FAIL dropin: {error}')
        return 1

    failures = 0

    def result(ok, what):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {what}")
        failures += 0 if ok else 1

    result(size == ref_size, f'outline: {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, '
                             f'reference {ref_size[0] / dbu:.3f} x {ref_size[1] / dbu:.3f} um')
    missing = sorted(set(ref_pins) - set(pins))
    extra = sorted(set(pins) - set(ref_pins))
    result(not missing, f'pins of the reference missing from the layout: {len(missing)} {missing[:5]}')
    result(not extra, f'pins of the layout that the reference lacks: {len(extra)} {extra[:5]}')
    moved = []
    for name in sorted(set(pins) & set(ref_pins)):
        ours, theirs = pins[name], ref_pins[name]
        if not ours['shapes'] or not theirs['shapes']:
            moved.append(f'{name} (no shape)')
        elif ours['shapes'] != theirs['shapes'] or (ours['direction'] and theirs['direction']
                                                   and ours['direction'] != theirs['direction']):
            moved.append(name)
    shared = len(set(pins) & set(ref_pins))
    result(not moved, f'pins with the same direction, layer and shapes: {shared - len(moved)} of {shared}'
                      + (f', differing: {moved[:5]}' if moved else ''))
    print(f'dropin check: {failures} failed, {layout} against {reference}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
