#!/usr/bin/env python3
# Design description of a speed grade: a copy of a design.json with the
# core clock's period and target set to the grade's

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a design.json whose clock runs at a grade's period.")
    parser.add_argument("source", help="the design.json to copy")
    parser.add_argument("--clock", required=True, help="PORT=NS, the clock port and the grade's period")
    parser.add_argument("--sdc", nargs=2, metavar=("FROM", "TO"), help="the flow's SDC to replace by the grade's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    port, period = args.clock.split("=", 1)
    period = float(period)
    design = json.loads(Path(args.source).read_text())
    clocks = [clock for clock in design.get("clocks") or [] if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"grade design: FAIL, {args.source} has {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # Name the grade's SDC as the flow's
    if args.sdc:
        flow = design.get("flow") or {}
        sdc = flow.get("sdc") or []
        if args.sdc[0] not in sdc:
            sys.exit(f"grade design: FAIL, {args.source} names no flow SDC {args.sdc[0]}")
        flow["sdc"] = [args.sdc[1] if name == args.sdc[0] else name for name in sdc]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade design: {port} at {period:g} ns in {args.out}")


if __name__ == "__main__":
    main()
