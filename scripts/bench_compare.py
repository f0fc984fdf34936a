#!/usr/bin/env python3
import argparse
import os
import re
import sys

ADDRESS_INFO = 0x008

INFO_READ = re.compile(r'^BENCH INFO READ ([0-9a-fA-FxXzZ]+) \(at ([0-9.]+) ns\)$')
MISMATCH = re.compile(r'^BENCH MISMATCH (.*) \(at ([0-9.]+) ns\)$')
CLOSING = re.compile(r'^BENCH END (\d+) mismatches$')
CASE_READ = re.compile(r'^line (\d+): read of ([0-9a-fA-F]+) gave ([0-9a-fA-FxXzZ]+),')


class Failure(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Failure('missing file %s' % path)
    with open(path) as handle:
        return handle.read().splitlines()


# Case lines whose expected values differ between the two sets. Only INFO
# reads may differ, with the same address, mask and error.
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
        if int(words[1], 16) != ADDRESS_INFO:
            raise Failure('%s line %d: the case sets differ in a read of %s' % (run, number, words[1]))
        changed[number] = (int(words[2], 16), int(other_words[2], 16))
    return changed


# Every INFO read that the bench logs is one expected entry, however many of
# its checks fail: the mismatches up to the next read that name INFO, or
# that are a changed case line, belong to it. Any other mismatch is
# unexpected.
def compare_run(run, log_path, changed, info_value):
    lines = read_lines(log_path)
    while lines and not lines[-1].strip():
        lines.pop()

    reads = []
    problems = []
    mismatches = 0
    case_lines = set()
    for text in lines:
        match = INFO_READ.match(text)
        if match:
            value = match.group(1).lower()
            reads.append({'number': len(reads) + 1, 'value': value, 'time': match.group(2), 'checks': []})
            if info_value is not None and value != '%08x' % info_value:
                problems.append('%s: INFO read %d reads %s, the other cases give %08x'
                                % (run, len(reads), value, info_value))
            continue

        match = MISMATCH.match(text)
        if not match:
            continue
        mismatches += 1
        message = match.group(1)
        case = CASE_READ.match(message)
        if case:
            number = int(case.group(1))
            belongs = number in changed and int(case.group(2), 16) == ADDRESS_INFO
            if belongs:
                case_lines.add(number)
                if case.group(3).lower() != '%08x' % changed[number][1]:
                    problems.append('%s line %d: reads %s, the other cases give %08x'
                                    % (run, number, case.group(3), changed[number][1]))
        else:
            belongs = 'INFO' in message
        if belongs and reads:
            reads[-1]['checks'].append(message)
        else:
            problems.append('%s: unexpected mismatch: %s' % (run, text))

    if not reads:
        problems.append('%s: no INFO read logged, not even the first' % run)
    for read in reads:
        if not read['checks']:
            problems.append('%s: INFO read %d (%s at %s ns) did not mismatch'
                            % (run, read['number'], read['value'], read['time']))
    for number in sorted(set(changed) - case_lines):
        problems.append('%s line %d: the INFO read of the case did not mismatch' % (run, number))

    closing = CLOSING.match(lines[-1]) if lines else None
    if closing is None:
        problems.append('%s: the run did not end (last line: %r)' % (run, lines[-1] if lines else ''))
    elif int(closing.group(1)) != mismatches:
        problems.append('%s: the run counts %s mismatches, the log holds %d' % (run, closing.group(1), mismatches))
    return reads, problems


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
    problems = []
    changed = {}
    for run in runs:
        try:
            changed[run] = changed_reads(run, os.path.join(arguments.bench_cases, run + '.txt'),
                                         os.path.join(arguments.other_cases, run + '.txt'))
        except Failure as failure:
            problems.append(str(failure))

    # the INFO that the other cases expect is the value every read must show
    info_values = {other for reads in changed.values() for _, other in reads.values()}
    info_value = None
    if len(info_values) == 1:
        info_value = info_values.pop()
    elif info_values:
        problems.append('the other cases give INFO as %s' % ' and '.join('%x' % value for value in info_values))
    else:
        problems.append('no INFO read of the cases differs, so the value to expect is unknown')

    entries = []
    for run in changed:
        try:
            reads, run_problems = compare_run(run, os.path.join(arguments.logs, run + '.log'),
                                              changed[run], info_value)
        except Failure as failure:
            problems.append(str(failure))
            continue
        problems += run_problems
        for read in reads:
            entries.append((run, read))

    checks = sum(len(read['checks']) for _, read in entries)
    report = [arguments.title,
              'cases of the bench: %s, other cases: %s' % (arguments.bench_cases, arguments.other_cases), '',
              'INFO reads: %d, failing checks: %d' % (len(entries), checks)]
    for run, read in entries:
        report.append('  %-15s INFO %-3d %s at %s ns, %d check%s: %s'
                      % (run, read['number'], read['value'], read['time'], len(read['checks']),
                         '' if len(read['checks']) == 1 else 's', ' | '.join(read['checks'])))
    report += ['', 'differences: %d' % len(problems)]
    report += ['  ' + problem for problem in problems]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(report) + '\n')

    summary = '%s: %d INFO reads mismatch (%d failing checks) over %d runs' % (
        arguments.title, len(entries), checks, len(runs))
    if problems:
        for problem in problems[:20]:
            print('  ' + problem)
        print('FAIL %s, %d differences (%s)' % (summary, len(problems), arguments.out))
        return 1
    print('PASS %s (%s)' % (summary, arguments.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
