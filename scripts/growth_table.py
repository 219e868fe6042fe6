#!/usr/bin/env python3
"""Cell area by part and stage, from the growth report of each stage."""

import argparse
import sys

ROWS = [
    ("logic", "Synthesized logic"),
    ("tie", "Tie cells"),
    ("scan_swap", "Scan swap"),
    ("scan_buffer", "Scan enable and output buffers"),
    ("repair_slew", "Repair buffers, slew and load"),
    ("repair_timing", "Repair buffers, timing"),
    ("repair_remap", "Repair, remapped gates"),
    ("repair_resize", "Repair, resizing"),
    ("repair_removed", "Repair, cells removed"),
    ("spare", "Spare groups"),
    ("clock_trunk", "Clock trunk"),
    ("clock_hub", "Clock roots and hubs"),
    ("clock_branch", "Clock branches"),
    ("clock_leaf", "Clock leaf buffers"),
    ("clock_gate_copy", "Clock gate copies"),
    ("clock_gate_resize", "Clock gate sizing"),
    ("clock_delay", "Clock delay cells"),
    ("port_buffer", "Port buffers"),
    ("macro_pin_buffer", "Buffers at macro pins"),
    ("hold", "Hold buffers"),
    ("antenna_diode", "Antenna diodes"),
    ("antenna_buffer", "Antenna buffers"),
    ("other", "Other"),
]
PHYSICAL = [("tap", "Taps"), ("fill", "Fill"), ("decap", "Decap")]
NOTES = [("repair_slew_macro", "Slew and load buffers on macro nets"),
         ("repair_timing_macro", "Timing buffers on macro nets")]


def read_stage(path):
    parts = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"growth table: {path}:{number}: cannot read '{line.strip()}'")
            parts[fields[0]] = (float(fields[1]), int(fields[2]))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="NAME=REPORT, in flow order")
    parser.add_argument("--swapped", type=float, required=True,
                        help="cell area after the scan swap that the outline is sized on, um2")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        name, _, path = item.partition("=")
        stages.append((name, read_stage(path)))

    known = {key for key, _ in ROWS + PHYSICAL + NOTES}
    for name, parts in stages:
        unknown = set(parts) - known
        if unknown:
            sys.exit(f"growth table: {name} has parts without a row: {' '.join(sorted(unknown))}")

    netlist = stages[0][1]["logic"][0] + stages[0][1].get("tie", (0.0, 0))[0]
    label_width = max(len(label) for _, label in ROWS + PHYSICAL + NOTES + [("", "Growth over the swapped netlist")])
    widths = [max(9, len(name)) for name, _ in stages]
    rule = " ".join(["=" * label_width] + ["=" * width for width in widths])

    def row(label, values):
        cells = [label.ljust(label_width)] + [value.rjust(width) for value, width in zip(values, widths)]
        print(" ".join(cells).rstrip())

    print(rule)
    row("Part (um2)", [name for name, _ in stages])
    print(rule)
    totals = [0.0] * len(stages)
    for key, label in ROWS:
        values = []
        for index, (_, parts) in enumerate(stages):
            area = parts.get(key, (0.0, 0))[0]
            totals[index] += area
            values.append(f"{area:,.0f}" if key in parts else "")
        if any(values):
            row(label, values)
    row("Standard cells", [f"{total:,.0f}" for total in totals])
    row("Growth over the netlist", [f"{total / netlist:.3f}" for total in totals])
    row("Growth over the swapped netlist", [f"{total / args.swapped:.3f}" for total in totals])
    for key, label in NOTES + PHYSICAL:
        values = [f"{parts[key][0]:,.0f}" if key in parts else "" for _, parts in stages]
        if any(values):
            row(label, values)
    print(rule)
    print(f"growth table: netlist {netlist:,.0f} um2, after the scan swap {args.swapped:,.0f} um2")


if __name__ == "__main__":
    main()
