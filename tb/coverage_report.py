import argparse
import json
import math
import re
import sys

ARM_COMMENTS = {'if', 'elsif', 'else', 'case'}


def fail(reason):
    print('COVERAGE FAIL %s' % reason)
    sys.exit(1)


def read_points(path):
    points = []
    lines = []
    try:
        with open(path) as data:
            text = data.read().splitlines()
    except OSError as error:
        fail('cannot read %s: %s' % (path, error))
    if not text or text[0] != '# SystemC::Coverage-3':
        fail('%s is not a Verilator coverage file' % path)
    for number, line in enumerate(text[1:], start=2):
        match = re.fullmatch(r"C '((?:\x01[^\x01\x02]+\x02[^\x01]*)+)' (\d+)", line)
        if not match:
            fail('%s:%d: unparsed line' % (path, number))
        fields = dict(item.split('\x02', 1) for item in match.group(1).split('\x01')[1:])
        for key in ('f', 'l', 't', 'o'):
            if key not in fields:
                fail('%s:%d: point without %s' % (path, number, key))
        if fields['t'] not in ('line', 'branch'):
            fail('%s:%d: point of unknown type %s' % (path, number, fields['t']))
        fields['count'] = int(match.group(2))
        points.append(fields)
        lines.append(line)
    return points, lines


def percent(covered, total):
    # rounded down, so that a printed figure never reaches the threshold when the exact one misses it
    return math.floor(1000 * covered / total) / 10


def figure(covered, total):
    if total == 0:
        return '%5d/%-5d      -' % (covered, total)
    return '%5d/%-5d %5.1f%%' % (covered, total, percent(covered, total))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('merged')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--rtl-data', required=True)
    parser.add_argument('--minimum', required=True)
    args = parser.parse_args()

    try:
        minimum = float(args.minimum)
    except ValueError:
        fail('COVERAGE_MIN %r is not a number' % args.minimum)
    files = json.load(open(args.design))['files']
    points, lines = read_points(args.merged)

    # lines are all points of type line, branches are the points of type branch and the line
    # points that mark an arm of a case or of an if-else-if chain
    counts = {name: [0, 0, 0, 0] for name in files}
    kept = ['# SystemC::Coverage-3']
    for point, line in zip(points, lines):
        if point['f'] not in counts:
            continue
        kept.append(line)
        covered = point['count'] > 0
        count = counts[point['f']]
        if point['t'] == 'line':
            count[0] += covered
            count[1] += 1
        if point['t'] == 'branch' or point['o'] in ARM_COMMENTS:
            count[2] += covered
            count[3] += 1
    with open(args.rtl_data, 'w') as rtl_data:
        rtl_data.write('\n'.join(kept) + '\n')

    total = [sum(count[i] for count in counts.values()) for i in range(4)]
    print('%-26s %18s %18s' % ('file', 'lines', 'branches'))
    for name in files:
        count = counts[name]
        print('%-26s %18s %18s' % (name, figure(count[0], count[1]), figure(count[2], count[3])))
    print('%-26s %18s %18s' % ('total', figure(total[0], total[1]), figure(total[2], total[3])))

    if total[1] == 0 or total[3] == 0:
        fail('no line or branch points in the RTL files of %s' % args.design)
    line_percent = percent(total[0], total[1])
    branch_percent = percent(total[2], total[3])
    passed = 100 * total[0] >= minimum * total[1] and 100 * total[2] >= minimum * total[3]
    print('minimum %g%% for lines and for branches' % minimum)
    print('COVERAGE %s lines %.1f%% branches %.1f%%' % ('PASS' if passed else 'FAIL', line_percent, branch_percent))
    sys.exit(0 if passed else 1)


main()
