#!/usr/bin/env python3
"""Count the global route's gcell edges over capacity by band or column.

Reads each layout folder's reports/floorplan.txt (bands and free columns)
and reports/global_route_congestion.rpt (the router's congestion report of
the global route stage), and prints, for each folder, the edges whose usage
exceeds capacity by the band or tier column that holds the gcell's centre
and by direction. Gcells in no band or column (over the macros, their
halos and faces) count as "macros".

    python3 runs/trials/overflow_by_band.py build/layout build/runs/NAME ...
"""
import re
import sys


def read_floorplan(path):
    boxes = []
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == 'band':
            boxes.append((fields[1], tuple(map(float, fields[2:6]))))
        elif fields and fields[0] == 'column':
            name = 'column %s %s' % (fields[1], fields[2])
            boxes.append((name, tuple(map(float, fields[2:6]))))
    if not boxes:
        sys.exit('overflow_by_band: no bands in %s' % path)
    return boxes


def place_of(x, y, boxes):
    for name, (x0, y0, x1, y1) in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return 'macros'


def count(folder):
    boxes = read_floorplan(folder + '/reports/floorplan.txt')
    counts = {}
    kind = capacity = usage = None
    for line in open(folder + '/reports/global_route_congestion.rpt'):
        if line.startswith('violation type:'):
            kind = line.split(':', 1)[1].split()[0]
            capacity = usage = None
            continue
        match = re.search(r'capacity:(\d+) usage:(\d+)', line)
        if match:
            capacity, usage = map(int, match.groups())
            continue
        match = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if match:
            if capacity is None or kind is None:
                sys.exit('overflow_by_band: a box without its capacity in %s' % folder)
            if usage > capacity:
                x0, y0, x1, y1 = map(float, match.groups())
                key = (place_of((x0 + x1) / 2, (y0 + y1) / 2, boxes), kind)
                counts[key] = counts.get(key, 0) + 1
    return counts


for folder in sys.argv[1:]:
    counts = count(folder)
    print('%s: %d gcell edges over capacity' % (folder, sum(counts.values())))
    for (place, kind), edges in sorted(counts.items(), key=lambda item: -item[1]):
        print('  %-22s %-10s %6d' % (place, kind, edges))
