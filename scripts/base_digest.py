#!/usr/bin/env python3
"""Digest of a routed DEF, one line a section, and its comparison with a committed digest.

    base_digest.py write DEF TECH_LEF [-o DIGEST]
    base_digest.py check DEF TECH_LEF DIGEST
"""

import argparse
import sys

import eco_def

HELD_LAYERS = ('M1', 'M8', 'M9')


def sections(path, tech_lef):
    layout = eco_def.Layout(path)
    via_layers, _ = eco_def.read_lef_views([tech_lef])
    via_layers.update(eco_def.def_vias(layout))
    found = {name: [] for name in ('outline', 'cells', 'fill', 'pins', 'blockages', 'specialnets', 'nets')}
    found.update({layer: [] for layer in HELD_LAYERS})

    for line in layout.header:
        words = line.split()
        if words and words[0] in ('DIEAREA', 'ROW'):
            found['outline'].append(' '.join(words))

    for statement in layout.statements('COMPONENTS'):
        name, master, place = eco_def.parse_component(statement)
        line = ' '.join([name, master] + [str(value) for value in place])
        found['fill' if eco_def.FILL_MASTER.match(master) else 'cells'].append(line)
    for statement in layout.statements('FILLS'):
        found['fill'].append(' '.join(' '.join(statement).split()))
    for statement in layout.statements('PINS'):
        found['pins'].append(' '.join(' '.join(statement).split()))
    for statement in layout.statements('BLOCKAGES'):
        found['blockages'].append(' '.join(' '.join(statement).split()))

    for statement in layout.statements('SPECIALNETS'):
        name, connections, properties, wiring = eco_def.split_special(statement)
        found['specialnets'].append(' | '.join([name, ' '.join(sorted(connections)), ' '.join(properties)]
                                               + sorted(wiring)))
        for wire in wiring:
            for layer in HELD_LAYERS:
                if layer in eco_def.statement_layers(wire, via_layers):
                    found[layer].append(f'{name} {wire}')

    for statement in layout.statements('NETS'):
        name, connections, properties, wiring = eco_def.split_net(statement)
        pins = ' '.join(sorted(f'{inst}/{pin}' for inst, pin in connections))
        found['nets'].append(' | '.join([name, pins, ' '.join(properties)] + sorted(wiring)))
        for wire in wiring:
            for layer in HELD_LAYERS:
                if layer in eco_def.statement_layers(wire, via_layers):
                    found[layer].append(f'{name} {wire}')

    if not found['cells'] or not found['nets']:
        raise eco_def.DefError(f'{path}: no cells or no nets')
    return {name: (len(lines), eco_def.digest(sorted(lines))) for name, lines in found.items()}


def write(found, out):
    for name, (count, value) in found.items():
        print(f'{name} {count} {value}', file=out)


def read_digest(path):
    committed = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith('#'):
                continue
            words = line.split()
            if len(words) != 3 or not words[1].isdigit() or len(words[2]) != 64:
                raise eco_def.DefError(f'{path}:{number}: not a digest line: {line.strip()}')
            committed[words[0]] = (int(words[1]), words[2])
    if not committed:
        raise eco_def.DefError(f'{path}: no digest lines')
    return committed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=('write', 'check'))
    parser.add_argument('def_file')
    parser.add_argument('tech_lef')
    parser.add_argument('digest', nargs='?')
    parser.add_argument('-o', '--output')
    args = parser.parse_args()

    try:
        found = sections(args.def_file, args.tech_lef)
        if args.action == 'write':
            if args.output:
                with open(args.output, 'w') as out:
                    write(found, out)
            else:
                write(found, sys.stdout)
            return 0
        if not args.digest:
            parser.error('check needs the committed digest')
        committed = read_digest(args.digest)
    except (OSError, ValueError, IndexError, eco_def.DefError) as error:
        print(f'FAIL base digest: could not run: {error}')
        return 1

    failed = 0
    for name in sorted(set(committed) | set(found)):
        if name not in found or name not in committed:
            print(f'FAIL base {name}: the section is in only one of the layout and {args.digest}')
            failed += 1
            continue
        (count, value), (committed_count, committed_value) = found[name], committed[name]
        if value == committed_value and count == committed_count:
            print(f'PASS base {name}: {count} items as committed')
        else:
            print(f'FAIL base {name}: {count} items, digest {value[:12]}, '
                  f'against {committed_count} items, digest {committed_value[:12]} in {args.digest}')
            failed += 1
    if failed:
        print(f'base digest: {failed} sections differ from {args.digest}')
        return 1
    print(f'base digest: {args.def_file} matches {args.digest}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
