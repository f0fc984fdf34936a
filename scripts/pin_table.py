#!/usr/bin/env python3
import argparse
import re
import sys

EDGES = ('west', 'north', 'east', 'south')
DIRECTIONS = {'INPUT': 'in', 'OUTPUT': 'out'}


def read_pins(text):
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if die is None:
        sys.exit('pin table: no rectangular DIEAREA in the DEF')
    box = tuple(int(value) for value in die.groups())

    start = re.search(r'^PINS \d+ ;', text, re.M)
    end = re.search(r'^END PINS', text, re.M)
    if start is None or end is None:
        sys.exit('pin table: no PINS section in the DEF')
    section = text[start.end():end.start()]

    pins = []
    for found in re.finditer(r'^\s*- (\S+)(.*?);', section, re.S | re.M):
        name, entry = found.groups()
        use = re.search(r'\+ USE (\w+)', entry)
        if use and use.group(1) in ('POWER', 'GROUND'):
            continue
        direction = re.search(r'\+ DIRECTION (\w+)', entry)
        layer = re.search(r'\+ LAYER (\w+)', entry)
        place = re.search(r'\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)', entry)
        if direction is None or layer is None or place is None:
            sys.exit('pin table: pin %s has no direction, layer or placement' % name)
        pins.append({
            'name': name,
            'direction': DIRECTIONS.get(direction.group(1), direction.group(1).lower()),
            'layer': layer.group(1),
            'x': int(place.group(1)),
            'y': int(place.group(2)),
        })
    return units, box, pins


def edge_of(pin, box):
    lx, ly, ux, uy = box
    distances = {
        'west': pin['x'] - lx,
        'east': ux - pin['x'],
        'south': pin['y'] - ly,
        'north': uy - pin['y'],
    }
    return min(distances, key=distances.get)


def split_name(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def check_uplink(pins, units):
    by_name = {pin['name']: pin for pin in pins}
    inputs = {split_name(name)[1]: pin for name, pin in by_name.items()
              if split_name(name)[0] == 'ul_in_data'}
    outputs = {split_name(name)[1]: pin for name, pin in by_name.items()
               if split_name(name)[0] == 'ul_out_data'}
    errors = []
    if not inputs or set(inputs) != set(outputs):
        errors.append('ul_in_data and ul_out_data do not have the same bits')
    pairs = [(inputs[bit], outputs[bit]) for bit in sorted(set(inputs) & set(outputs))]
    if 'ul_in_valid' in by_name and 'ul_out_valid' in by_name:
        pairs.append((by_name['ul_in_valid'], by_name['ul_out_valid']))
    else:
        errors.append('ul_in_valid or ul_out_valid is missing')
    for pin_in, pin_out in pairs:
        if pin_in['x'] != pin_out['x']:
            errors.append('%s at x %.3f um, but %s at x %.3f um' % (
                pin_out['name'], pin_out['x'] / units, pin_in['name'], pin_in['x'] / units))
    return errors


def bit_order(edge, bits):
    if len(bits) < 2:
        return ''
    positions = [position for _, position in sorted(bits)]
    steps = [after - before for before, after in zip(positions, positions[1:])]
    if edge in ('north', 'south'):
        low, high = 'westmost', 'eastmost'
    else:
        low, high = 'southmost', 'northmost'
    if all(step > 0 for step in steps):
        return 'bit %d %s' % (min(bits)[0], low)
    if all(step < 0 for step in steps):
        return 'bit %d %s' % (min(bits)[0], high)
    return 'not monotonic'


def group_rows(pins, box, units):
    groups = {}
    for pin in pins:
        edge = edge_of(pin, box)
        base, index = split_name(pin['name'])
        position = pin['x'] if edge in ('north', 'south') else pin['y']
        key = (base, pin['direction'], edge, pin['layer'])
        groups.setdefault(key, []).append((index, position))

    rows = []
    for (base, direction, edge, layer), bits in groups.items():
        bits.sort(key=lambda bit: (bit[0] is None, bit[0]))
        indexed = [bit for bit in bits if bit[0] is not None]
        if indexed:
            label = '``%s[%d:%d]``' % (base, max(indexed)[0], min(indexed)[0])
            if len(indexed) == 1:
                label = '``%s[%d]``' % (base, indexed[0][0])
        else:
            label = '``%s``' % base
        first = bits[0][1]
        last = bits[-1][1]
        rows.append({
            'edge': edge,
            'start': min(position for _, position in bits),
            'cells': [label, direction, edge, layer,
                      '%.3f' % (first / units), '%.3f' % (last / units),
                      bit_order(edge, indexed)],
        })
    rows.sort(key=lambda row: (EDGES.index(row['edge']), row['start']))
    return rows


def render(rows, source):
    header = ['port', 'dir', 'edge', 'layer', 'first (um)', 'last (um)', 'bit order']
    table = [header] + [row['cells'] for row in rows]
    widths = [max(len(cells[column]) for cells in table) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def line(cells):
        return '  '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = ['.. Generated by scripts/pin_table.py from the routed DEF of %s. Do not edit.' % source,
             '', rule, line(header), rule]
    lines += [line(cells) for cells in table[1:]]
    lines.append(rule)
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(
        description='Pin table of the block in reStructuredText, from the PINS section of a DEF.')
    parser.add_argument('def_file')
    parser.add_argument('--layout', required=True,
                        help='the layout that the DEF comes from, for the first line')
    parser.add_argument('--output', '-o', help='file to write; standard output if left out')
    arguments = parser.parse_args()

    with open(arguments.def_file) as file:
        text = file.read()
    units, box, pins = read_pins(text)

    # uplink bus straight through
    errors = check_uplink(pins, units)
    if errors:
        for error in errors[:20]:
            print('FAIL uplink: %s' % error, file=sys.stderr)
        if len(errors) > 20:
            print('FAIL uplink: %d more' % (len(errors) - 20), file=sys.stderr)
        sys.exit(1)

    table = render(group_rows(pins, box, units), arguments.layout)
    if arguments.output:
        with open(arguments.output, 'w') as file:
            file.write(table)
        print('PASS uplink: each ul_out pin at the x of its ul_in pin; %s written' % arguments.output)
    else:
        sys.stdout.write(table)


if __name__ == '__main__':
    main()
