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


BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*\)")


def merge_gate_copies(text):
    """The netlist with each copy of a clock gate folded into its original.

    The layout's clock tree puts a copy of a gate beside each further
    cluster of its flops. A copy is folded where its enable, test enable and
    clock come from the same nets as the original's through buffers and
    inverter pairs, so that both latches hold the same value; its flops then
    hang on the original's output. Other copies stay as they are.
    """
    statements = text.split(";")
    instances = []
    for index, statement in enumerate(statements):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if match and match.group(1) not in ("module", "assign"):
            pins = dict(CONNECTION.findall(match.group(3)))
            instances.append((index, match.group(1), match.group(2).lstrip("\\"), pins))

    # Trace a net back through buffers and inverters to its source
    drivers = {}
    for index, cell, name, pins in instances:
        if BUFFER.search(cell) and "A" in pins and "X" in pins:
            drivers[pins["X"]] = (pins["A"], 0)
        elif INVERTER.search(cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (pins["A"], 1)

    def source(net):
        inverted = 0
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, flip = drivers[net]
            inverted ^= flip
        return net, inverted

    gates = {name: (index, pins) for index, cell, name, pins in instances if CLOCK_GATE.search(cell)}
    renamed = {}
    dropped = set()
    kept = 0
    for name, (index, pins) in gates.items():
        match = re.fullmatch(r"(.+)_copy\d+", name)
        if not match or match.group(1) not in gates:
            continue
        original = gates[match.group(1)][1]
        if "GCLK" in pins and "GCLK" in original and all(
                pin in pins and pin in original and source(pins[pin]) == source(original[pin])
                for pin in ("CLK", "GATE", "SCE")):
            renamed[pins["GCLK"]] = original["GCLK"]
            dropped.add(index)
        else:
            kept += 1

    def fold(match):
        return f".{match.group(1)}({renamed.get(match.group(2), match.group(2))} )"

    for index, cell, name, pins in instances:
        if index not in dropped and any(net in renamed for net in pins.values()):
            statements[index] = CONNECTION.sub(fold, statements[index])
    print(f"eqcheck: {len(dropped)} copies of clock gates folded into their originals, {kept} kept")
    return ";".join(statement for index, statement in enumerate(statements) if index not in dropped)


def name_registers(text, record):
    """The netlist with each flop named as the register whose output it drives.

    A flop that the layout took from the spares keeps its spare name, but its
    output net carries the RTL register's name. Where the synthesis's
    register record names that register, the flop takes the record's
    instance name, so that the stages pair it by name; eqcheck still proves
    the pair.
    """
    instances = {}
    for row in Path(record).read_text().splitlines():
        fields = row.split("\t")
        if row.startswith("#") or len(fields) < 4 or fields[3] != "Q":
            continue
        instances[fields[0]] = fields[2]
    statements = text.split(";")
    present = set()
    flops = []
    for index, statement in enumerate(statements):
        match = re.match(r"(\s*\S+\s+)(\\\S+|[\w$]+)(\s*\(.*\)\s*)$", statement, re.S)
        if not match:
            continue
        name = match.group(2).lstrip("\\")
        present.add(name)
        output = dict(CONNECTION.findall(match.group(3))).get("Q")
        if output is not None:
            flops.append((index, name, output.lstrip("\\"), match))
    renamed = 0
    for index, name, output, match in flops:
        wanted = instances.get(output)
        if wanted is None or wanted == name or wanted in present:
            continue
        statements[index] = f"{match.group(1)}\\{wanted} {match.group(3)}"
        present.add(wanted)
        renamed += 1
        print(f"eqcheck: {name} named {wanted}, after its output")
    print(f"eqcheck: {renamed} flops named after the registers they hold")
    return ";".join(statements)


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
    parser.add_argument("--merge-gate-copies", action="store_true",
                        help="fold the clock tree's copies of clock gates into their originals")
    parser.add_argument("--registers", help="the synthesis's register record, to name flops after their outputs")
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
    if args.merge_gate_copies:
        text = merge_gate_copies(text)
    if args.registers:
        text = name_registers(text, args.registers)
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
