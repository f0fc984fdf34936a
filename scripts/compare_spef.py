#!/usr/bin/env python3
"""Parasitics of one layout, extracted twice, held against each other.

    compare_spef.py SPEF REFERENCE

Both files must hold the same nets, and each net the same total capacitance
(within 0.001 fF) and the same sum of its resistors (within 0.01 ohm or
0.01% of that sum, whichever is larger). The coupling capacitors themselves
are not compared, since the extractor may split a net's coupling differently
from one session to the next while its total stays the same. The relative
limit is there because a net's wire may be cut into resistors at slightly
different points when it is read from a DEF rather than from the router's
database (0.077 ohm of 1,464 ohm on one net of jtx_1g2). Prints one PASS or FAIL line a part and fails on a file
that it cannot read.
"""

import sys

CAP_LIMIT_FF = 0.001
RES_LIMIT_OHM = 0.01
RES_LIMIT_SHARE = 1e-4
CAP_UNITS_FF = {'PF': 1e3, 'FF': 1.0}
RES_UNITS_OHM = {'OHM': 1.0, 'KOHM': 1e3}


class ReadError(Exception):
    pass


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    cap_scale = res_scale = None
    net = None
    section = None
    try:
        source = open(path)
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}')
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == '*C_UNIT':
                cap_scale = float(words[1]) * CAP_UNITS_FF[words[2].upper()]
            elif keyword == '*R_UNIT':
                res_scale = float(words[1]) * RES_UNITS_OHM[words[2].upper()]
            elif keyword == '*NAME_MAP':
                section = 'names'
            elif keyword == '*D_NET':
                if cap_scale is None or res_scale is None:
                    raise ReadError(f'{path}: a net before the units')
                net = names.get(words[1], words[1])
                capacitance[net] = float(words[2]) * cap_scale
                resistance[net] = 0.0
                section = None
            elif keyword == '*RES':
                section = 'resistors'
            elif keyword in ('*CONN', '*CAP', '*END'):
                section = None
            elif section == 'names' and keyword.startswith('*') and len(words) == 2:
                names[keyword] = words[1]
            elif section == 'resistors' and len(words) == 4:
                resistance[net] += float(words[3]) * res_scale
    if not capacitance:
        raise ReadError(f'{path}: no nets')
    return capacitance, resistance


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    try:
        capacitance, resistance = read_spef(sys.argv[1])
        reference_capacitance, reference_resistance = read_spef(sys.argv[2])
    except (ReadError, ValueError, IndexError, KeyError) as error:
        print(f'FAIL spef read: {error}')
        return 1
    failures = 0

    def result(name, passed, detail):
        nonlocal failures
        print(f'{"PASS" if passed else "FAIL"} spef {name}: {detail}')
        failures += not passed

    missing = sorted(set(reference_capacitance) - set(capacitance))
    extra = sorted(set(capacitance) - set(reference_capacitance))
    result('nets', not missing and not extra,
           f'{len(capacitance)} nets in both' if not missing and not extra
           else f'{len(missing)} missing ({" ".join(missing[:3])}), {len(extra)} extra ({" ".join(extra[:3])})')

    common = set(capacitance) & set(reference_capacitance)
    for name, values, reference, limit, share, unit in (
            ('capacitance', capacitance, reference_capacitance, CAP_LIMIT_FF, 0.0, 'fF'),
            ('resistance', resistance, reference_resistance, RES_LIMIT_OHM, RES_LIMIT_SHARE, 'ohm')):
        differences = sorted(((abs(values[net] - reference[net]), net) for net in common), reverse=True)
        over = [(difference, net) for difference, net in differences
                if difference > max(limit, share * abs(reference[net]))]
        worst, worst_net = differences[0] if differences else (0.0, '')
        bound = f'{limit:g} {unit}' + (f' or {share:.2%}' if share else '')
        result(name, not over,
               f'each net within {bound}, worst {worst:.4g} {unit} at {worst_net} '
               f'of {reference.get(worst_net, 0.0):.6g} {unit}' if not over
               else f'{len(over)} nets differ by more than {bound}, worst {over[0][0]:.4g} {unit} at {over[0][1]} '
               f'of {reference[over[0][1]]:.6g} {unit}')
    total = sum(capacitance.values())
    reference_total = sum(reference_capacitance.values())
    print(f'INFO spef total capacitance: {total / 1e3:.4f} pF against {reference_total / 1e3:.4f} pF')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
