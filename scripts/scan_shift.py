#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 8
HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "tb_scan_shift.sv")
CELL_PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(r"__s(e)?df")
PLAIN_FLOP = re.compile(r"__e?df")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?")


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def parse_pins(text):
    """Return {pin: net} for the scalar connections of one instance."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            position = start + 1
            continue
        depth = 1
        index = start + match.end()
        while depth:
            if index >= len(text):
                return pins
            character = text[index]
            if character == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        expression = text[start + match.end():index - 1].strip()
        if IDENTIFIER.fullmatch(expression):
            pins[match.group(1)] = expression
        position = index


def read_netlist(path):
    """Return the instances as (cell, name, pins) and the simple assigns."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if head == "assign":
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement, re.S)
            if match:
                assigns.append((match.group(2), match.group(1)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if match:
            instances.append((match.group(1), match.group(2), parse_pins(match.group(3))))
    return instances, assigns


def build_graph(instances, assigns):
    """Map every net to the scan inputs and buffer inputs that it drives."""
    scan_sinks = defaultdict(list)
    buffer_edges = defaultdict(list)
    scan_flops = {}
    plain_flops = []
    for cell, name, pins in instances:
        if SCAN_FLOP.search(cell):
            scan_flops[name] = cell
            if "SCD" in pins:
                scan_sinks[pins["SCD"]].append(name)
        elif PLAIN_FLOP.search(cell) and cell.startswith(CELL_PREFIX):
            plain_flops.append(name)
        elif BUFFER.search(cell) and "A" in pins and "X" in pins:
            buffer_edges[pins["A"]].append((pins["X"], 0))
        elif INVERTER.search(cell) and "A" in pins and "Y" in pins:
            buffer_edges[pins["A"]].append((pins["Y"], 1))
    for source, target in assigns:
        buffer_edges[source].append((target, 0))
    outputs = {}
    for cell, name, pins in instances:
        if name in scan_flops:
            outputs[name] = [(pins[pin], 1 if pin == "Q_N" else 0) for pin in ("Q", "Q_N") if pin in pins]
    return scan_flops, plain_flops, scan_sinks, buffer_edges, outputs


def reach(nets, scan_sinks, buffer_edges):
    """Follow buffers and inverters from nets to scan inputs and scan outputs."""
    flops = []
    ports = []
    seen = set()
    pending = list(nets)
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        flops.extend((flop, inverted) for flop in scan_sinks.get(net, []))
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            ports.append((int(match.group(1)), inverted))
        pending.extend((target, inverted ^ edge) for target, edge in buffer_edges.get(net, []))
    return flops, ports


def trace(chain, scan_sinks, buffer_edges, outputs):
    """Walk chain from scan_in to scan_out and return its flops and polarity."""
    order = []
    on_chain = set()
    nets = [(f"scan_in[{chain}]", 0)]
    while True:
        flops, ports = reach(nets, scan_sinks, buffer_edges)
        inverted = None
        if len(flops) > 1:
            names = ", ".join(flop for flop, _ in flops[:3])
            fail(f"chain {chain} forks after {len(order)} flops into {names}")
        if flops and ports:
            fail(f"chain {chain} reaches both a flop and scan_out[{ports[0][0]}] after {len(order)} flops")
        if ports:
            port, inverted = ports[0]
            if port != chain:
                fail(f"chain {chain} ends at scan_out[{port}] after {len(order)} flops")
            return order, inverted
        if not flops:
            last = order[-1] if order else f"scan_in[{chain}]"
            fail(f"chain {chain} is open after {len(order)} flops, at {last}")
        flop, inverted = flops[0]
        if flop in on_chain:
            fail(f"chain {chain} loops back to {flop}")
        on_chain.add(flop)
        order.append(flop)
        nets = [(net, inverted ^ edge) for net, edge in outputs[flop]]


def write_package(path, lengths, inversions, margin):
    longest = max(lengths)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write("package scan_chains;\n")
        handle.write(f"    localparam int CHAINS = {CHAINS};\n")
        handle.write(f"    localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"    localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        handle.write(f"    localparam int LONGEST = {longest};\n")
        handle.write(f"    localparam int MARGIN = {margin};\n")
        handle.write("endpackage\n")


def run(command, log_path, label):
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    if status != 0:
        with open(log_path) as log:
            sys.stdout.write("".join(log.readlines()[-20:]))
        fail(f"{label} exited with {status} (log in {log_path})")
    print(f"scan shift: {label} took {seconds:.0f} s")
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--first-flop", type=int, metavar="CHAIN",
                        help="print the first flop of a chain and stop, for the check's own test")
    arguments = parser.parse_args()

    # Trace the chains in the netlist
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    print(f"scan shift: tracing {arguments.netlist}")
    instances, assigns = read_netlist(arguments.netlist)
    scan_flops, plain_flops, scan_sinks, buffer_edges, outputs = build_graph(instances, assigns)
    print(f"scan shift: {len(instances)} instances, {len(scan_flops)} scan flops")
    if plain_flops:
        fail(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    if arguments.first_flop is not None:
        order, _ = trace(arguments.first_flop, scan_sinks, buffer_edges, outputs)
        print(order[0])
        return
    lengths = []
    inversions = []
    chained = set()
    for chain in range(CHAINS):
        order, inverted = trace(chain, scan_sinks, buffer_edges, outputs)
        polarity = "inverted" if inverted else "true"
        print(f"scan shift: chain {chain} traced, {len(order)} flops, {polarity} polarity")
        lengths.append(len(order))
        inversions.append(inverted)
        chained.update(order)
    missing = sorted(set(scan_flops) - chained)
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    print(f"scan shift: all {len(chained)} scan flops are on a chain")

    # Build the harness around the netlist
    os.makedirs(arguments.work, exist_ok=True)
    package = os.path.join(arguments.work, "scan_chains.sv")
    write_package(package, lengths, inversions, arguments.margin)
    binary = os.path.join(arguments.work, "obj", "Vtb_scan_shift")
    if os.path.exists(binary):
        os.remove(binary)
    cell_files = []
    for cell_file in arguments.cells:
        cell_files += ["-v", cell_file]
    command = [
        arguments.verilator, "--binary", "--timing", "-j", str(arguments.jobs),
        "--top-module", "tb_scan_shift", "--Mdir", os.path.join(arguments.work, "obj"),
        "--x-assign", "unique", "--x-initial", "unique",
        "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        # Compile without optimization, because the build of the whole
        # netlist takes far longer than the few thousand cycles of the shift.
        "-CFLAGS", "-O0",
        package, os.path.abspath(HARNESS), arguments.netlist, *arguments.models, *cell_files,
    ]
    print(f"scan shift: building the simulation of {len(lengths)} chains, longest {max(lengths)}")
    build_seconds = run(command, os.path.join(arguments.work, "build.log"), "build")

    # Shift the patterns
    log_path = os.path.join(arguments.work, "shift.log")
    run_seconds = run([binary, f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"], log_path, "shift")
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("scan shift:"):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    passed = [line for line in lines if re.match(r"scan shift: chain \d+ .*: pass$", line)]
    print(f"scan shift: build {build_seconds:.0f} s, shift {run_seconds:.0f} s")
    if verdicts != ["SCAN PASS"] or len(passed) != CHAINS:
        fail(f"{CHAINS - len(passed)} of {CHAINS} chains did not shift (log in {log_path})")
    print(f"scan shift: PASS, {CHAINS} chains, lengths {' '.join(map(str, lengths))}")


if __name__ == "__main__":
    main()
