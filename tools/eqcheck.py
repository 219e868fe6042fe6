#!/usr/bin/env python3
"""Equivalence job for eqcheck."""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Findings of gatesyn ref under which an x of the RTL may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def without_ports(text, top, ports):
    """The netlist with these outputs of the top turned into inner wires."""
    start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b", text)
    if not start:
        sys.exit(f"eqcheck: module {top} not found in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(rf"(\(|,)\s*\\?{re.escape(port)}\s*(?=,|\))", r"\1", header)
        if not count:
            sys.exit(f"eqcheck: {top} has no port {port}")
        header = re.sub(r"\(\s*,", "(", header).replace(",)", ")")
        declared = re.compile(rf"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+\\?{re.escape(port)}\s*;", re.M)
        if re.search(rf"^\s*wire(\s*\[[^\]]*\])?\s+\\?{re.escape(port)}\s*;", rest, re.M):
            rest = declared.sub("", rest)
        else:
            rest = declared.sub(lambda match: f"{match[1]}wire{match[3] or ''} {port};", rest)
    return text[:start.start()] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="eqcheck's folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist to prove")
    parser.add_argument("--stages", required=True, help="the stages of the synthesis run")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, macros too")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held during the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="outputs of the netlist that the reference lacks")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = Path(args.work)
    if work.resolve() != work.absolute():
        sys.exit(f"eqcheck: {work} passes through a link, which eqcheck refuses")

    # Copy the netlist without the ports that the reference lacks
    net = work / "net"
    net.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    (net / "net.v").write_text(without_ports(text, args.top, args.remove_port) if args.remove_port else text)

    # Copy the stages and libraries below the working folder
    stages = work / "st"
    shutil.rmtree(stages, ignore_errors=True)
    shutil.copytree(args.stages, stages)
    libs = work / "lib"
    libs.mkdir(exist_ok=True)
    for lib in args.lib:
        shutil.copy(lib, libs / Path(lib).name)

    # Choose how x of the reference counts from its findings
    findings = work / "ref" / "findings.txt"
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    loose = sorted(kinds & DONT_CARE_KINDS)
    if loose:
        print(f"eqcheck: the RTL holds {', '.join(loose)}, so x of the reference may take any value (golden_x: dont_care)")

    # Write the job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/net.v', 'ref/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted('lib/' + Path(lib).name for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off" if len(args.clock) > 1 else "",
        f"constants: {{{constants}}}" if constants else "",
        "hints: ['st']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    (work / "job.yaml").write_text("\n".join(line for line in lines if line) + "\n")
    print(f"eqcheck: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
