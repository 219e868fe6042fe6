#!/usr/bin/env python3
"""Sum sign-off's power per instance by kind of cell.

Reads the instances.tsv that sign-off's power check writes (instance, cell,
internal, switching, leakage and total power in W) and prints the total of
each kind: SRAM macros, flip-flops, the clock tree (its buffers, inverters,
delay cells and clock gates with their copies), and other cells.

    python3 runs/trials/power_by_kind.py build/signoff/morwong_tnl/power/instances.tsv
"""
import csv
import re
import sys

KINDS = (
    ('SRAM macros', lambda name, cell: cell.startswith('sky130_sram_')),
    ('clock tree and gates', lambda name, cell: re.match(r'^(apb_)?clock_', name) or '__sdlclkp_' in cell),
    ('flip-flops', lambda name, cell: re.search(r'__s?df[rsx]tp_', cell)),
    ('other cells', lambda name, cell: True),
)

totals = {kind: 0.0 for kind, _ in KINDS}
rows = 0
with open(sys.argv[1]) as table:
    for row in csv.DictReader(table, delimiter='\t'):
        rows += 1
        for kind, test in KINDS:
            if test(row['instance'], row['cell']):
                totals[kind] += float(row['total_w'])
                break
if not rows:
    sys.exit('power by kind: no instance in %s' % sys.argv[1])
whole = sum(totals.values())
for kind, _ in KINDS:
    print('power by kind: %-22s %8.2f mW %5.1f%%' % (kind, totals[kind] * 1e3, 100 * totals[kind] / whole))
print('power by kind: %-22s %8.2f mW over %d instances' % ('total', whole * 1e3, rows))
