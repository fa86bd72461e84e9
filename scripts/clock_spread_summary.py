#!/usr/bin/env python3
"""Compare the sample clock's register arrivals at the tree stage and after routing.

Usage: clock_spread_summary.py TREE_STAGE.txt FINAL.txt REPORT

Both inputs come from scripts/clock_spread_trace.tcl, each with its
companion NAME_nets.txt. The report gives the spread of each, split into
registers on the ungated tree and behind clock gates, the change of each
register's arrival from the tree stage's wire estimate to the extracted
wires, that change by region of the die, and the tree nets' capacitance
at both stages by routed length.
"""
import collections
import statistics
import sys


def read_rows(path, width, what):
    """The rows of a trace file after its header line, each split in WIDTH fields."""
    rows = []
    with open(path) as stream:
        if not stream.readline().startswith('# stage'):
            sys.exit(f'clock spread: {path} has no header line')
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != width:
                sys.exit(f'clock spread: {path} line {number} can not be parsed')
            rows.append(fields)
    if not rows:
        sys.exit(f'clock spread: {path} holds no {what}')
    return rows


def load(path):
    return {pin: (float(arrival), net, float(x), float(y))
            for pin, arrival, net, x, y in read_rows(path, 5, 'register')}


def load_nets(path):
    return {net: (float(capacitance), float(length))
            for net, capacitance, length in read_rows(path, 3, 'net')}


def figures(values):
    values = sorted(values)
    count = len(values)
    return (count, values[0], values[count // 100], statistics.mean(values),
            values[-1 - count // 100], values[-1])


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    tree, final = load(sys.argv[1]), load(sys.argv[2])
    if set(tree) != set(final):
        sys.exit('clock spread: the two stages hold different registers')
    lines = ['Sample clock arrivals at registers, ss corner, no derates (ns)',
             '',
             f'{"stage":<7} {"group":<7} {"sinks":>6} {"min":>7} {"p1":>7} {"mean":>7} '
             f'{"p99":>7} {"max":>7} {"spread":>7}']
    for stage, arrivals in (('tree', tree), ('final', final)):
        groups = {'all': list(arrivals.values()),
                  'free': [a for a in arrivals.values() if 'samp_clk' in a[1]],
                  'gated': [a for a in arrivals.values() if not 'samp_clk' in a[1]]}
        for group, members in groups.items():
            count, low, p1, mean, p99, high = figures([a[0] for a in members])
            lines.append(f'{stage:<7} {group:<7} {count:>6} {low:>7.3f} {p1:>7.3f} {mean:>7.3f} '
                         f'{p99:>7.3f} {high:>7.3f} {high - low:>7.3f}')
    change = {pin: final[pin][0] - tree[pin][0] for pin in final}
    lines += ['', 'Change of arrival from the tree stage to the final layout (ns)', '']
    for group, test in (('free', lambda n: 'samp_clk' in n),
                        ('gated', lambda n: not 'samp_clk' in n)):
        values = [change[pin] for pin in final if test(final[pin][1])]
        lines.append(f'{group:<7} mean {statistics.mean(values):+.3f} '
                     f'min {min(values):+.3f} max {max(values):+.3f}')
    lines += ['', 'Change by 500 um square of the die (x, y of its lower left corner)', '',
              f'{"x_um":>6} {"y_um":>6} {"sinks":>6} {"mean":>7} {"min":>7}']
    squares = collections.defaultdict(list)
    for pin, (_, _, x, y) in final.items():
        squares[(int(x // 500) * 500, int(y // 500) * 500)].append(change[pin])
    for (x, y), values in sorted(squares.items()):
        lines.append(f'{x:>6} {y:>6} {len(values):>6} {statistics.mean(values):>+7.3f} '
                     f'{min(values):>+7.3f}')
    tree_nets = load_nets(sys.argv[1].replace('.txt', '_nets.txt'))
    final_nets = load_nets(sys.argv[2].replace('.txt', '_nets.txt'))
    if set(tree_nets) != set(final_nets):
        sys.exit('clock spread: the two stages hold different clock nets')
    lines += ['', 'Tree nets by routed length: capacitance estimated at the tree stage',
              'and extracted from the final layout (pF, pins included)', '',
              f'{"length_um":>11} {"nets":>5} {"tree":>7} {"final":>7} {"ratio":>6}']
    for low, high in ((0, 100), (100, 300), (300, 700), (700, 1e9)):
        names = [n for n in final_nets if low <= final_nets[n][1] < high]
        if not names:
            continue
        tree_cap = sum(tree_nets[n][0] for n in names) / len(names)
        final_cap = sum(final_nets[n][0] for n in names) / len(names)
        label = f'{low}-{int(high)}' if high < 1e9 else f'{low}+'
        lines.append(f'{label:>11} {len(names):>5} {tree_cap:>7.4f} {final_cap:>7.4f} '
                     f'{final_cap / tree_cap:>6.2f}')
    lines += ['', 'Registers whose arrival changed most', '']
    for pin in sorted(change, key=change.get)[:5] + sorted(change, key=change.get)[-3:]:
        lines.append(f'{change[pin]:+.3f} {pin} {final[pin][1]}')
    with open(sys.argv[3], 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:11]))


if __name__ == '__main__':
    main()
