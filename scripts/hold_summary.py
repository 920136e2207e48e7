#!/usr/bin/env python3
"""Summary of hold path lists written by scripts/hold_paths.tcl.

hold_summary.py LIST [LATER]
With one list: endpoints, slack and skew by class. With two lists of the same endpoints (an earlier stage's and a
later one's), the change of slack and of skew from the first to the second, by class, and the later slack of the
paths that the earlier one gave under 15 ps.
"""
import statistics
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            f = line.split()
            if len(f) != 11:
                sys.exit(f'FAIL hold summary: unparsed line in {path}: {line.strip()}')
            rows[f[9]] = dict(cls=f[0], slack=float(f[1]), launch=float(f[2]), capture=float(f[3]),
                              skew=float(f[4]), buffers=int(f[5]), distance=float(f[6]),
                              launch_net=f[7], capture_net=f[8], start=f[10])
    if not rows:
        sys.exit(f'FAIL hold summary: no paths in {path}')
    return rows


def stats(values):
    values = sorted(values)
    n = len(values)
    return (f'min {values[0]:7.1f} p10 {values[n // 10]:7.1f} median {statistics.median(values):7.1f} '
            f'p90 {values[(9 * n) // 10]:7.1f} max {values[-1]:7.1f}')


def by_class(rows):
    classes = {}
    for name, row in rows.items():
        classes.setdefault(row['cls'], []).append(name)
    return classes


first = read(sys.argv[1])
if len(sys.argv) == 2:
    for cls, names in sorted(by_class(first).items(), key=lambda item: -len(item[1])):
        rows = [first[n] for n in names]
        print(f'{cls:9s} {len(rows):6d} endpoints  slack {stats([r["slack"] for r in rows])}')
        print(f'{"":16s} endpoints  skew  {stats([r["skew"] for r in rows])}')
        print(f'{"":16s} endpoints  dist  {stats([r["distance"] for r in rows])}')
        gated = sum(1 for r in rows if r['launch_net'] != r['capture_net'])
        print(f'{"":16s} launched and captured on different clock nets: {gated}')
else:
    later = read(sys.argv[2])
    common = [n for n in first if n in later]
    print(f'endpoints {len(first)}, found again {len(common)}')
    for cls, names in sorted(by_class({n: first[n] for n in common}).items(), key=lambda item: -len(item[1])):
        print(f'{cls:9s} {len(names):6d} later slack {stats([later[n]["slack"] for n in names])}')
        print(f'{"":16s} slack change {stats([later[n]["slack"] - first[n]["slack"] for n in names])}')
        print(f'{"":16s} skew change {stats([later[n]["skew"] - first[n]["skew"] for n in names])}')
        print(f'{"":16s} earlier slack {stats([first[n]["slack"] for n in names])}')
        print(f'{"":16s} hold buffers later {stats([later[n]["buffers"] for n in names])}')
