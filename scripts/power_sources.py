#!/usr/bin/env python3
# Supply feed points for the IR-drop check

import argparse
import math
import re
import sys
from pathlib import Path

NETS = ("VPWR", "VGND")


def read_straps(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if not units or start < 0 or end < 0:
        sys.exit(f"power sources: FAIL {def_path} has no UNITS line or SPECIALNETS section")
    scale = float(units.group(1))

    # Vertical met4 stripes of each supply net
    straps = {net: [] for net in NETS}
    net = None
    stripe = re.compile(r"met4 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in text[start:end].splitlines():
        header = re.match(r"\s*- (\S+)", line)
        if header:
            net = header.group(1) if header.group(1) in NETS else None
            continue
        if net is None:
            continue
        for found in stripe.finditer(line):
            x0, y0, x1, y1 = found.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps[net].append((int(x0) / scale, low / scale, high / scale))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=40.8, help="pitch of each net's SoC met5 straps (um)")
    parser.add_argument("--vgnd-offset", type=float, default=20.4)
    parser.add_argument("--vpwr-offset", type=float, default=40.8)
    args = parser.parse_args()
    offsets = {"VGND": args.vgnd_offset, "VPWR": args.vpwr_offset}

    # Cross each met4 strap with the SoC's met5 straps of its net
    straps = read_straps(args.def_file)
    points = {}
    for net in NETS:
        found = set()
        for x, low, high in straps[net]:
            first = math.ceil((low - offsets[net]) / args.pitch)
            last = math.floor((high - offsets[net]) / args.pitch)
            for k in range(max(first, 0), last + 1):
                found.add((round(x, 3), round(offsets[net] + k * args.pitch, 3)))
        points[net] = sorted(found)
        print(f"power sources: {net} {len(straps[net])} met4 straps, {len(points[net])} feed points")
        if not points[net]:
            sys.exit(f"power sources: FAIL no feed point on {net}")

    # Write them as the sign-off configuration's power sources
    lines = ["# Supply feed points where the SoC's met5 straps cross the block's met4",
             "# straps, written by scripts/power_sources.py from the routed DEF", "",
             "[power]"]
    for net in NETS:
        entries = ", ".join(f'["met4", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"power sources: wrote {args.out}")


if __name__ == "__main__":
    main()
