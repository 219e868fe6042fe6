#!/usr/bin/env python3
"""Cell area of each band of the floorplan by part and stage, and what the
added cells in a band serve, from the band reports of the growth report."""

import argparse
import sys
from collections import defaultdict

# Parts in the order of the flow, and the synthesized cells first
ORDER = ["logic", "resized", "tie", "scan_buffer", "repair_slew", "repair_timing", "repair_remap",
         "spare", "clock_trunk", "clock_hub", "clock_branch", "clock_leaf", "clock_gate_copy",
         "clock_delay", "port_buffer", "macro_pin_buffer", "hold", "antenna_diode", "antenna_buffer", "other"]
ADDED = set(ORDER) - {"logic", "resized", "tie"}


def read_bands(path):
    area = defaultdict(float)
    free = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"growth bands: {path}:{number}: cannot read '{line.strip()}'")
            band, part, unit, value = fields
            if part == "free":
                free[band] = float(value)
                continue
            if part not in ORDER:
                sys.exit(f"growth bands: {path}:{number}: unknown part {part}")
            area[(band, part, unit)] += float(value)
    return area, free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="NAME=BAND_REPORT, in flow order")
    parser.add_argument("--band", action="append", required=True, help="band to tabulate")
    parser.add_argument("--served", type=int, default=12, help="rows of the table of what added cells serve")
    args = parser.parse_args()

    stages = []
    free = {}
    for item in args.stages:
        name, _, path = item.partition("=")
        area, free = read_bands(path)
        stages.append((name, area))

    widths = [max(9, len(name)) for name, _ in stages]
    for band in args.band:
        label_width = 34
        rule = " ".join(["=" * label_width] + ["=" * width for width in widths])

        def row(label, values):
            print(" ".join([label.ljust(label_width)] + [v.rjust(w) for v, w in zip(values, widths)]).rstrip())

        print(f"Band {band}")
        print(rule)
        row("Part (um2)", [name for name, _ in stages])
        print(rule)
        totals = [0.0] * len(stages)
        for part in ORDER:
            values = []
            for index, (_, area) in enumerate(stages):
                value = sum(v for (b, p, _), v in area.items() if b == band and p == part)
                totals[index] += value
                values.append(f"{value:,.0f}" if value else "")
            if any(values):
                row(part, values)
        row("total", [f"{total:,.0f}" for total in totals])
        if band in free:
            row("density of the free area", [f"{100 * total / free[band]:.1f}%" for total in totals])
        print(rule)

        # What the cells added after placement serve, at the last stage
        first, last = stages[0][1], stages[-1][1]
        served = defaultdict(float)
        for (b, part, unit), value in last.items():
            if b == band and part in ADDED:
                served[(part, unit)] += value - first.get((b, part, unit), 0.0)
        print(f"Added in {band} from {stages[0][0]} to {stages[-1][0]}, by part and the unit served")
        for (part, unit), value in sorted(served.items(), key=lambda item: -item[1])[:args.served]:
            print(f"  {part:20s} {unit:40s} {value:10,.0f}")
        print()


if __name__ == "__main__":
    main()
