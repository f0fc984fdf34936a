#!/usr/bin/env python3
import argparse
import os
import re
import sys

ADDRESS_INFO = 0x008
ADDRESS_VEC_DROPS = 0x040

INFO_READ = re.compile(r'^BENCH INFO READ ([0-9a-fA-FxXzZ]+) \(at ([0-9.]+) ns\)$')
MISMATCH = re.compile(r'^BENCH MISMATCH (.*) \(at ([0-9.]+) ns\)$')
CLOSING = re.compile(r'^BENCH END (\d+) mismatches$')
CASE_LINE = re.compile(r'^line (\d+): read of [0-9a-f]+ gave ([0-9a-fA-FxXzZ]+),')


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure('missing file %s' % path)
    with open(path) as handle:
        return handle.read().splitlines()


# case lines whose expected values differ between the two sets; only reads
# of INFO and VEC_DROPS may differ, with the same address, mask and error
def changed_reads(run, bench_path, other_path):
    bench = read_lines(bench_path)
    other = read_lines(other_path)
    if len(bench) != len(other):
        raise Failure('%s: the case sets differ in length (%d and %d lines)' % (run, len(bench), len(other)))
    changed = {}
    for number, (mine, theirs) in enumerate(zip(bench, other), 1):
        if mine == theirs:
            continue
        words = mine.split()
        other_words = theirs.split()
        if (len(words) != 5 or len(other_words) != 5 or words[0] != 'R' or other_words[0] != 'R'
                or words[1] != other_words[1] or words[3:] != other_words[3:]):
            raise Failure('%s line %d: the case sets differ beyond a read value: %r and %r'
                          % (run, number, mine, theirs))
        address = int(words[1], 16)
        if address not in (ADDRESS_INFO, ADDRESS_VEC_DROPS):
            raise Failure('%s line %d: the case sets differ in a read of %03x' % (run, number, address))
        changed[number] = (address, int(words[2], 16), int(other_words[2], 16))
    return changed


# INFO checks by read, then case lines by number, so that the lists align
def order(entry):
    kind, number = entry[0].split() if entry[0] != 'unexpected' else ('~', '0')
    return kind != 'INFO', kind, int(number)


# every mismatch must show the value of the other revision's cases, and
# each INFO read the INFO of the other revision
def compare_run(run, log_path, changed, info_value):
    expected = []
    found = []
    problems = []
    lines = read_lines(log_path)
    while lines and not lines[-1].strip():
        lines.pop()

    for number, (address, value, other) in sorted(changed.items()):
        if address == ADDRESS_VEC_DROPS:
            expected.append(('line %d' % number, 'VEC_DROPS %x here, %x in the other set' % (value, other)))

    info_reads = 0
    pending = None
    info_lines = set()
    mismatches = 0
    for text in lines:
        match = INFO_READ.match(text)
        if match:
            info_reads += 1
            pending = info_reads
            if info_value is not None and match.group(1).lower() != '%08x' % info_value:
                problems.append('%s: INFO read %d reads %s, the other cases give %08x'
                                % (run, info_reads, match.group(1), info_value))
            expected.append(('INFO %d' % info_reads, 'INFO read %d reads %s at %s ns'
                             % (info_reads, match.group(1), match.group(2))))
            continue
        match = MISMATCH.match(text)
        if not match:
            continue
        mismatches += 1
        message = match.group(1)
        case = CASE_LINE.match(message)
        key = None
        if case:
            number = int(case.group(1))
            entry = changed.get(number)
            if entry is not None and case.group(2).lower() != '%08x' % entry[2]:
                problems.append('%s line %d: reads %s, the other cases give %08x'
                                % (run, number, case.group(2), entry[2]))
            if entry is None:
                pass
            elif entry[0] == ADDRESS_VEC_DROPS:
                key = 'line %d' % number
            elif pending is not None:
                key = 'INFO %d' % pending
                pending = None
                info_lines.add(number)
        elif 'INFO' in message and pending is not None:
            key = 'INFO %d' % pending
            pending = None
        if key is None:
            problems.append('%s: unexpected mismatch: %s' % (run, text))
            key = 'unexpected'
        found.append((key, message + ' (at %s ns)' % match.group(2)))

    for number, (address, value, other) in sorted(changed.items()):
        if address == ADDRESS_INFO and number not in info_lines:
            problems.append('%s line %d: the INFO read of the case did not mismatch' % (run, number))

    closing = CLOSING.match(lines[-1]) if lines else None
    if closing is None:
        problems.append('%s: the run did not end (last line: %r)' % (run, lines[-1] if lines else ''))
    elif int(closing.group(1)) != mismatches:
        problems.append('%s: the run counts %s mismatches, the log holds %d' % (run, closing.group(1), mismatches))

    expected.sort(key=order)
    found.sort(key=order)
    found_keys = [key for key, _ in found]
    for key, text in expected:
        if key not in found_keys:
            problems.append('%s: expected mismatch missing: %s (%s)' % (run, key, text))
    for key in sorted(set(found_keys) - {'unexpected'}):
        if found_keys.count(key) > 1:
            problems.append('%s: %s mismatched %d times' % (run, key, found_keys.count(key)))
    return expected, found, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--title', required=True)
    parser.add_argument('--logs', required=True)
    parser.add_argument('--runs', required=True)
    parser.add_argument('--bench-cases', required=True)
    parser.add_argument('--other-cases', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    runs = arguments.runs.split()
    report = [arguments.title,
              'cases of the bench: %s, other cases: %s' % (arguments.bench_cases, arguments.other_cases), '']
    expected_all = []
    found_all = []
    problems = []
    changed = {}
    for run in runs:
        try:
            changed[run] = changed_reads(run, os.path.join(arguments.bench_cases, run + '.txt'),
                                         os.path.join(arguments.other_cases, run + '.txt'))
        except Failure as failure:
            problems.append(str(failure))
    info_values = {other for reads in changed.values() for address, _, other in reads.values()
                   if address == ADDRESS_INFO}
    if len(info_values) > 1:
        problems.append('the other cases give INFO as %s' % ' and '.join('%x' % value for value in info_values))
    info_value = info_values.pop() if len(info_values) == 1 else None

    for run in changed:
        try:
            expected, found, run_problems = compare_run(run, os.path.join(arguments.logs, run + '.log'),
                                                        changed[run], info_value)
        except Failure as failure:
            problems.append(str(failure))
            continue
        expected_all += [(run, key, text) for key, text in expected]
        found_all += [(run, key, text) for key, text in found]
        problems += run_problems

    report.append('expected mismatches: %d' % len(expected_all))
    report += ['  %-15s %-10s %s' % entry for entry in expected_all]
    report += ['', 'found mismatches: %d' % len(found_all)]
    report += ['  %-15s %-10s %s' % entry for entry in found_all]
    report += ['', 'differences: %d' % len(problems)]
    report += ['  ' + problem for problem in problems]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(report) + '\n')

    info = sum(1 for _, key, _ in expected_all if key.startswith('INFO'))
    summary = '%s: %d expected (%d INFO, %d VEC_DROPS), %d found, over %d runs' % (
        arguments.title, len(expected_all), info, len(expected_all) - info, len(found_all), len(runs))
    if problems:
        for problem in problems[:20]:
            print('  ' + problem)
        print('FAIL %s, %d differences (%s)' % (summary, len(problems), arguments.out))
        return 1
    print('PASS %s (%s)' % (summary, arguments.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
