#!/usr/bin/env python3
"""LEF abstract of a layout against the abstract it must equal.

    compare_lef.py LEF REFERENCE

The macro (name, class, size), every pin (direction, use, layers and
rectangles) and the obstructions must be the same, and so must the text of
the two files, with two exceptions. Comment lines are set aside, because the
writer fills them with its own name and version. Pins are taken in name
order, because the writer lists them in the order of its database, and a
database read from a DEF holds the supply pins first, where the router's own
holds them last. Prints one PASS or FAIL line a part, and the pin order as
INFO, and fails on a file that it cannot read.

    compare_lef.py LEF REFERENCE --new-base

compares a new base with an earlier one: the macro and every signal pin must
still be the same, while the supply pins, the obstructions and the text may
differ and each difference is named as an INFO line.
"""

import re
import sys


class ReadError(Exception):
    pass


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}')
    text = [line for line in lines if not line.lstrip().startswith('#')]
    comments = len(lines) - len(text)
    macro = {}
    pins = {}
    obstructions = []
    name = None
    pin = None
    layer = None
    shapes = None
    for line in text:
        words = line.replace(';', ' ').split()
        if not words:
            continue
        keyword = words[0]
        if keyword == 'MACRO':
            name = words[1]
            macro['name'] = name
        elif name is None:
            continue
        elif keyword == 'PIN':
            pin = {'direction': None, 'use': None, 'shapes': []}
            pins[words[1]] = pin
            shapes = pin['shapes']
        elif keyword == 'OBS':
            pin = None
            shapes = obstructions
        elif keyword == 'END' and len(words) > 1 and words[1] in pins:
            pin = None
            shapes = None
        elif keyword in ('CLASS', 'SIZE', 'ORIGIN', 'FOREIGN', 'SYMMETRY', 'SITE') and pin is None and shapes is None:
            macro[keyword] = ' '.join(words[1:])
        elif keyword == 'DIRECTION' and pin is not None:
            pin['direction'] = words[1]
        elif keyword == 'USE' and pin is not None:
            pin['use'] = words[1]
        elif keyword == 'LAYER' and shapes is not None:
            layer = words[1]
        elif keyword in ('RECT', 'POLYGON') and shapes is not None:
            if layer is None:
                raise ReadError(f'{path}: {keyword} before a LAYER')
            shapes.append((layer, keyword, tuple(round(float(value), 4) for value in words[1:])))
    if not macro or not pins:
        raise ReadError(f'{path}: no MACRO with pins')
    return text, comments, macro, pins, obstructions


def pins_in_name_order(text):
    """The text with its pin blocks sorted by pin name, and the pin order."""
    before, blocks, after = [], [], []
    block = None
    for line in text:
        words = line.split()
        if words[:1] == ['PIN']:
            block = (words[1], [line])
            blocks.append(block)
        elif block is not None:
            block[1].append(line)
            if words == ['END', block[0]]:
                block = None
        elif blocks:
            after.append(line)
        else:
            before.append(line)
    order = [name for name, lines in blocks]
    return before + [line for name, lines in sorted(blocks) for line in lines] + after, order


def main():
    new_base = '--new-base' in sys.argv[1:]
    arguments = [argument for argument in sys.argv[1:] if argument != '--new-base']
    if len(arguments) != 2:
        sys.exit(__doc__)
    sys.argv[1:] = arguments
    try:
        text, comments, macro, pins, obstructions = read_lef(sys.argv[1])
        reference_text, reference_comments, reference_macro, reference_pins, reference_obstructions = \
            read_lef(sys.argv[2])
    except (ReadError, ValueError, IndexError) as error:
        print(f'FAIL lef read: {error}')
        return 1
    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f'{"PASS" if passed else "FAIL"} lef {name}: {detail}')
        failures += not passed

    differing = sorted(key for key in set(macro) | set(reference_macro) if macro.get(key) != reference_macro.get(key))
    result('macro', not differing,
           f'{macro["name"]}, size {macro.get("SIZE")}' if not differing
           else ', '.join(f'{key} {macro.get(key)} against {reference_macro.get(key)}' for key in differing))

    supplies = [name for name in sorted(set(pins) | set(reference_pins))
                if 'POWER' in (pins.get(name, {}).get('use'), reference_pins.get(name, {}).get('use'))
                or 'GROUND' in (pins.get(name, {}).get('use'), reference_pins.get(name, {}).get('use'))]
    if new_base:
        for name in supplies:
            ours = pins.pop(name, {'shapes': []})['shapes']
            theirs = reference_pins.pop(name, {'shapes': []})['shapes']
            gone = [shape for shape in theirs if shape not in ours]
            added = [shape for shape in ours if shape not in theirs]
            print(f'INFO lef supply pin {name}: {len(ours)} shapes against {len(theirs)}, '
                  f'{len(added)} new and {len(gone)} gone'
                  + (f', first new {added[0][0]} {" ".join(str(value) for value in added[0][2])}' if added else ''))
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    changed = sorted(name for name in set(pins) & set(reference_pins) if pins[name] != reference_pins[name])
    problems = []
    if missing:
        problems.append(f'{len(missing)} missing ({" ".join(missing[:5])})')
    if extra:
        problems.append(f'{len(extra)} extra ({" ".join(extra[:5])})')
    for name in changed[:5]:
        ours, theirs = pins[name], reference_pins[name]
        for key in ('direction', 'use'):
            if ours[key] != theirs[key]:
                problems.append(f'{name} {key} {ours[key]} against {theirs[key]}')
        if ours['shapes'] != theirs['shapes']:
            moved = [shape for shape in ours['shapes'] if shape not in theirs['shapes']]
            first = moved[0] if moved else ours['shapes'][0]
            problems.append(f'{name} shapes differ, {first[0]} {" ".join(str(value) for value in first[2])}')
    if len(changed) > 5:
        problems.append(f'{len(changed) - 5} more pins differ')
    result('pins', not problems,
           f'{len(pins)} pins, each with the same direction, use, layers and shapes' if not problems
           else '; '.join(problems))

    if new_base:
        layers = sorted({shape[0] for shape in obstructions} | {shape[0] for shape in reference_obstructions})
        counts = ', '.join(f'{layer} {sum(shape[0] == layer for shape in obstructions)} against '
                           f'{sum(shape[0] == layer for shape in reference_obstructions)}' for layer in layers)
        same = 'the same shapes' if obstructions == reference_obstructions else 'shapes differ'
        print(f'INFO lef obstructions: {len(obstructions)} shapes against {len(reference_obstructions)}, {same} ({counts})')
        print('INFO lef text: not compared, since the supply pins of a new base differ')
        return 1 if failures else 0
    result('obstructions', obstructions == reference_obstructions,
           f'{len(obstructions)} shapes on {len({shape[0] for shape in obstructions})} layers, the same'
           if obstructions == reference_obstructions
           else f'{len(obstructions)} shapes against {len(reference_obstructions)}')

    text, order = pins_in_name_order(text)
    reference_text, reference_order = pins_in_name_order(reference_text)
    print(f'INFO lef pin order: {"the same" if order == reference_order else "differs"}, '
          f'first {order[0]} and last {order[-1]}, against {reference_order[0]} and {reference_order[-1]}')
    line = next((index for index, (ours, theirs) in enumerate(zip(text, reference_text)) if ours != theirs), None)
    if line is None and len(text) != len(reference_text):
        line = min(len(text), len(reference_text))
    result('text', line is None,
           f'{len(text)} lines equal with the pins in name order, {comments} and {reference_comments} comment lines '
           'set aside' if line is None
           else f'first difference at line {line + 1}, without comments and with the pins in name order: {text[line].strip() if line < len(text) else "(end)"}')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
