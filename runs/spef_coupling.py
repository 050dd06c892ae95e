#!/usr/bin/env python3
"""Clock nets' capacitance before and after the ECO, split by what it couples to.

Usage: runs/spef_coupling.py BASE.spef ECO.spef CHANGED_NETS REMOVED_NETS [PATTERN]

BASE.spef and ECO.spef are sign-off's parasitics of one corner before and after the ECO
(build/signoff/frla/parasitics/SS.spef, build/signoff/frla_eco1/parasitics/SS.spef).
CHANGED_NETS lists the nets that the ECO routed again (6_0_routed_rounds/changed.txt) and
REMOVED_NETS the nets of the swept cells (removed_nets.txt), one name a line. PATTERN picks
the clock nets by name (default: clk or clock in the name).

For each clock net whose total capacitance changed, the change is split into coupling to
nets that the ECO routed or removed, coupling to other nets (whose coupling changes where a
new or removed wire stands between them), and ground capacitance. The script stops with an
error on a file without D_NET sections, an unparsed capacitance line, or an empty list.
"""
import collections
import re
import sys


def unescape(name):
    return name.replace('\\', '')


def load(path, pattern):
    names, nets, in_map, current, section, d_nets = {}, {}, False, None, None, 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith('*NAME_MAP'):
                in_map = True
                continue
            if in_map:
                if re.match(r'\*\d+\s', line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith('*D_NET'):
                d_nets += 1
                name = unescape(names.get(line.split()[1], line.split()[1]))
                current = name if pattern.search(name) else None
                if current:
                    nets[current] = collections.Counter()
                section = None
                continue
            if current is None:
                continue
            if line.startswith('*CAP'):
                section = 'cap'
                continue
            if line.startswith('*END'):
                current, section = None, None
                continue
            if line.startswith('*'):
                section = None
                continue
            if section == 'cap' and line.strip():
                fields = line.split()
                if len(fields) == 4:
                    for node in fields[1:3]:
                        other = unescape(names.get(node.split(':')[0], node.split(':')[0]))
                        if other != current:
                            nets[current][other] += float(fields[3])
                elif len(fields) == 3:
                    nets[current]['(ground)'] += float(fields[2])
                else:
                    sys.exit(f'{path}:{number}: unparsed capacitance line: {line.strip()}')
    if d_nets == 0:
        sys.exit(f'{path}: no D_NET section')
    return nets


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    pattern = re.compile(sys.argv[5] if len(sys.argv) == 6 else r'clk|clock')
    lists = []
    for path in sys.argv[3:5]:
        names = {unescape(name) for name in open(path).read().split()}
        if not names:
            sys.exit(f'{path}: empty list')
        lists.append(names)
    eco = lists[0] | lists[1]
    before, after = load(sys.argv[1], pattern), load(sys.argv[2], pattern)
    rows = []
    for net in sorted(set(before) & set(after)):
        delta = {key: after[net].get(key, 0.0) - before[net].get(key, 0.0)
                 for key in set(before[net]) | set(after[net])}
        total = sum(delta.values())
        if abs(total) < 1e-9 and all(abs(value) < 1e-9 for value in delta.values()):
            continue
        to_eco = sum(value for key, value in delta.items() if key in eco)
        ground = delta.get('(ground)', 0.0)
        rows.append((net, total, to_eco, total - to_eco - ground, ground))
    only = sorted(set(before) ^ set(after))
    print(f'clock nets (by name): {len(before)} before, {len(after)} after, '
          f'{len(only)} in one file only{": " + ", ".join(only[:5]) if only else ""}')
    print(f'clock nets whose capacitance or coupling changed: {len(rows)}')
    if not rows:
        return
    for label, index in (('total', 1), ('coupling to routed or removed nets', 2),
                         ('coupling to other nets', 3), ('ground', 4)):
        worst = max(rows, key=lambda row: abs(row[index]))
        print(f'largest change, {label}: {worst[index] * 1000:+.3f} fF on {worst[0]}')
    print('the ten largest total changes (fF: total, to routed or removed nets, to other nets, ground):')
    for net, total, to_eco, other, ground in sorted(rows, key=lambda row: -abs(row[1]))[:10]:
        print(f'  {total * 1000:+.3f} {to_eco * 1000:+.3f} {other * 1000:+.3f} {ground * 1000:+.3f} {net}')


if __name__ == '__main__':
    main()
