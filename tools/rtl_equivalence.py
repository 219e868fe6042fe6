#!/usr/bin/env python3
"""Jobs of eqcheck that prove a candidate netlist against an RTL reference, and their verdicts."""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

# Findings of gatesyn ref under which an x of the RTL may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def write_job(args):
    work = Path(args.work)
    if work.resolve() != work.absolute():
        sys.exit(f"eqcheck: {work} passes through a link, which eqcheck refuses")

    # Copy the libraries below the working folder
    libs = work / "lib"
    libs.mkdir(exist_ok=True)
    for lib in args.lib:
        shutil.copy(lib, libs / Path(lib).name)

    # Choose how x of the reference counts from its findings
    findings = work / Path(args.golden).parent / "findings.txt"
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    loose = sorted(kinds & DONT_CARE_KINDS)
    if loose and args.paired:
        sys.exit(f"eqcheck: {args.golden} holds {', '.join(loose)}, which paired registers cannot take")
    if loose:
        print(f"eqcheck: {args.golden} holds {', '.join(loose)}, so x of the reference may take any value (golden_x: dont_care)")

    # Write the job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    mapped = lambda items: "{" + ", ".join(item.replace("=", ": ") for item in items) + "}"
    boxes = str(Path(args.golden).with_suffix(".v.boxes"))
    lines = [
        "input_paths:",
        f"  - ['{args.golden}', '{boxes}']",
        f"  - ['{args.candidate}', '{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted('lib/' + Path(lib).name for lib in args.lib)}",
        "registers: paired" if args.paired else "",
        "mode: reset" if args.reset else "",
        f"reset: {mapped(args.reset)}" if args.reset else "",
        f"reset_cycles: {args.reset_cycles}" if args.reset else "",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}" if args.clock else "",
        "control_rule: off" if len(args.clock) > 1 else "",
        f"constants: {mapped(args.constant)}" if args.constant else "",
        f"hints: {quoted(args.hints)}" if args.hints else "",
        f"report_json: '{args.name}.json'",
        f"log_file: '{args.name}.log'",
        f"trace_vcd: '{args.name}.vcd'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    (work / f"{args.name}.yaml").write_text("\n".join(line for line in lines if line) + "\n")
    print(f"eqcheck: wrote {work / (args.name + '.yaml')}")


def read_trace(path, scope):
    """Values of each signal in scope at each frame of a trace."""
    names = {}
    stack = []
    frames = []
    values = {}
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and stack == [scope]:
                names.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        for line in trace:
            if line.startswith("#"):
                if frames or values:
                    frames.append(dict(values))
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "01xXzZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            for name in names.get(code, []):
                values[name] = value
    frames.append(dict(values))
    return frames


def words_of(values, names):
    """Bits of one frame gathered into words, as NAME=VALUE."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match[1], int(match[2])) if match else (name, 0)
        buses.setdefault(base, {})[bit] = values.get(name, "x")
    words = {}
    for base, bits in buses.items():
        text = "".join(bits.get(bit, "x") for bit in range(max(bits), -1, -1))
        if len(text) > 1 and set(text) <= {"0", "1"}:
            text = f"{int(text, 2):#x}"
        words[base] = text if len(text) <= 20 else text[:8] + ".." + text[-8:]
    return words


def print_verdict(args):
    work = Path(args.work)
    report = json.loads((work / f"{args.name}.json").read_text())
    print(f"eqcheck: {report['verdict']} (exit {report['exit_code']}), {report['resources']['wall_s']:.1f} s")
    if report.get("claim"):
        print(f"eqcheck: claim: {report['claim']}")
    if report.get("why"):
        print(f"eqcheck: why: {report['why']}")
    differences = report.get("comparison", {}).get("differences", [])
    failing = report.get("diagnosis", {}).get("failing", [])
    if failing and report["verdict"] != "NOT-EQUIVALENT":
        print("eqcheck: apart in one frame under paired names, where no run from the start was found:")
    for point in failing[:8]:
        print(f"eqcheck: differs at {point['golden']} / {point['candidate']}: {point['values']}")
    trace = work / f"{args.name}.vcd"
    if not differences or not trace.exists():
        return

    # Summarize the first trace: inputs by frame, then the differing points
    first = differences[0]
    inputs = sorted(name for name in first.get("witness", {}) if not name.startswith("$"))
    golden = read_trace(trace, "golden")
    print(f"eqcheck: trace of {first['frames']} frames to {first['golden']}, inputs as they change:")
    previous = {}
    for frame, values in enumerate(golden):
        words = words_of(values, inputs)
        changed = {name: value for name, value in words.items() if previous.get(name) != value}
        previous = words
        shown = " ".join(f"{name}={value}" for name, value in sorted(changed.items()))
        print(f"  frame {frame}: {shown if shown else '(no change)'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job", help="write a job file")
    job.add_argument("--work", required=True, help="eqcheck's folder, a real path")
    job.add_argument("--name", required=True, help="name of the job, its report and its trace")
    job.add_argument("--golden", required=True, help="the reference, below the folder, with its .boxes and findings.txt")
    job.add_argument("--candidate", required=True, help="the netlist, below the folder")
    job.add_argument("--top", required=True)
    job.add_argument("--lib", action="append", default=[], help="Liberty files, macros too")
    job.add_argument("--clock", action="append", default=[])
    job.add_argument("--paired", action="store_true", help="compare register by register")
    job.add_argument("--reset", action="append", default=[], help="PORT=VALUE of the reset, for a run from reset")
    job.add_argument("--reset-cycles", type=int, default=4)
    job.add_argument("--constant", action="append", default=[], help="PORT=VALUE held during the proof")
    job.add_argument("--hints", action="append", default=[], help="stages of the candidate's synthesis")
    job.add_argument("--wall", type=int, default=1200)
    job.add_argument("--threads", type=int, default=4)

    verdict = commands.add_parser("verdict", help="print the verdict and the first trace of a report")
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--name", required=True)

    args = parser.parse_args()
    if args.command == "job":
        if args.paired and args.reset:
            sys.exit("eqcheck: a job compares either register by register or from reset")
        write_job(args)
    else:
        print_verdict(args)


if __name__ == "__main__":
    main()
