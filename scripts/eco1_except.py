#!/usr/bin/env python3
"""Patterns for the [frozen] except list of ECO 1: the removed start cells, the new flops and the new
clock leaf buffers, each pattern checked to match no kept start cell.

eco1_except.py START_DEF REMOVED_CELLS PATCH ADDED_CELLS [PREFIX [toml]]

A later ECO gives the prefix of its own cells' names (eco1 for ECO 1), and with 'toml' the
patterns come as the lines of the except array, 100 characters at most.
"""
import re, sys
start_def, removed_file, patch_file, added_file = sys.argv[1:5]
prefix = sys.argv[5] if len(sys.argv) > 5 else 'eco1'
as_toml = len(sys.argv) > 6 and sys.argv[6] == 'toml'

def plain(name):
    return name.replace('\\', '')

start = set()
with open(start_def) as f:
    inside = False
    for line in f:
        if line.startswith('COMPONENTS'):
            inside = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if inside and line.lstrip().startswith('- '):
            start.add(plain(line.split()[1]))
removed = {plain(n.strip()) for n in open(removed_file) if n.strip()}
new_flops = [plain(l.split()[1]) for l in open(patch_file) if l.startswith('register ')]
leaves = sorted(plain(n.strip()) for n in open(added_file) if n.startswith(prefix + '_clock_leaf_') and 'net' not in n)
assert removed <= start, sorted(removed - start)[:5]
kept = sorted(start - removed)

import bisect
def has_prefix(prefix):
    i = bisect.bisect_left(kept, prefix)
    return i < len(kept) and kept[i].startswith(prefix)

def compact(names):
    patterns = set()
    for name in names:
        # cut only at word boundaries, so that a pattern reads as a group of cells
        cuts = [m.start() for m in re.finditer(r'[._\[$]', name)] + [i + 1 for i, c in enumerate(name) if c.isdigit()] + [len(name)]
        cuts = sorted(set(cuts))
        chosen = None
        for cut in cuts:
            prefix = name[:cut]
            if prefix and not has_prefix(prefix):
                chosen = prefix + '*'
                break
        if chosen is None:
            chosen = name
        patterns.add(chosen)
    # drop patterns that another covers
    result = []
    for p in sorted(patterns, key=len):
        if not any(q.endswith('*') and p.startswith(q[:-1]) for q in result):
            result.append(p)
    return sorted(result)

def check(patterns, names):
    import fnmatch
    for p in patterns:
        regex = re.compile('^' + re.escape(p).replace(r'\*', '.*') + '$')
        bad = [k for k in kept if regex.match(k)]
        assert not bad, (p, bad[:3])
        assert any(regex.match(n) for n in names), p

headings = {'removed': 'Removed cells', 'flops': 'New registers of the patch', 'leaves': 'Clock leaf buffers added for new registers'}
for label, names in (('removed', sorted(removed)), ('flops', new_flops), ('leaves', leaves)):
    patterns = compact(names)
    check(patterns, names)
    print('#', label, len(names), 'names', len(patterns), 'patterns', file=sys.stderr)
    if not as_toml:
        print(label)
        for p in patterns:
            print('  ' + p)
        continue
    if not patterns:
        continue
    print('    # ' + headings[label])
    line = '   '
    for p in patterns:
        item = ' "' + p + '",'
        if len(line) + len(item) > 100:
            print(line)
            line = '   '
        line += item
    print(line)
