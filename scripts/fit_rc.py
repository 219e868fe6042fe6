#!/usr/bin/env python3
# Wire resistance and capacitance fitted to extraction

import argparse
import os
import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIA_OF_PAIR = {
    ("li1", "met1"): "mcon", ("met1", "met2"): "via", ("met2", "met3"): "via2",
    ("met3", "met4"): "via3", ("met4", "met5"): "via4",
}
VIAS = ["mcon", "via", "via2", "via3", "via4"]
WIDE = ["met3w", "met4w"]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Return each routed net's wire length by layer (um), via counts and kind."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Layers of each via that the file defines, by its own layers
    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for block in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", block)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
            if name and layers:
                via_layers[name.group(1)] = layers.group(3) if layers.group(1) in LAYERS else layers.group(1)
                bottom, top = layers.group(1), layers.group(3)
                via_layers[name.group(1)] = VIA_OF_PAIR.get((bottom, top), VIA_OF_PAIR.get((top, bottom)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("fit: no NETS section in " + path)
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        tokens = statement.split()
        name = plain(tokens[1])
        lengths = dict.fromkeys(LAYERS + WIDE, 0.0)
        counts = dict.fromkeys(VIAS, 0)
        wide_rule = "NONDEFAULTRULE" in tokens
        wide = False
        routed = False
        k = 0
        while k < len(tokens):
            token = tokens[k]
            if token == "NONDEFAULTRULE":
                wide = True
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and k + 1 < len(tokens) and tokens[k + 1] in LAYERS:
                routed = True
                layer = tokens[k + 1]
                k += 2
                taper = False
                while k < len(tokens) and tokens[k] in ("TAPER", "TAPERRULE", "MASK", "STYLE") \
                        or (k < len(tokens) and re.fullmatch(r"\d+", tokens[k])):
                    if tokens[k] == "TAPER":
                        taper = True
                    k += 2 if tokens[k] in ("TAPERRULE", "MASK", "STYLE") else 1
                if wide_rule and not taper:
                    layer = layer + "w" if layer + "w" in lengths else layer
                last = None
                while k < len(tokens) and tokens[k] not in ("NEW", "+", "ROUTED"):
                    if tokens[k] == "(":
                        x, y = tokens[k + 1], tokens[k + 2]
                        end = tokens.index(")", k)
                        if last is None:
                            point = (int(x), int(y))
                        else:
                            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                        if last is not None:
                            lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        last = point
                        k = end + 1
                    elif tokens[k] == "RECT":
                        k = tokens.index(")", k) + 1
                        last = None
                    elif tokens[k] == "VIRTUAL":
                        k = tokens.index(")", k) + 1
                    else:
                        via = via_layers.get(tokens[k])
                        if via is None:
                            match = re.match(r"(L1M1|M1M2|M2M3|M3M4|M4M5)", tokens[k])
                            via = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2",
                                   "M3M4": "via3", "M4M5": "via4"}.get(match.group(1)) if match else None
                        if via is None:
                            sys.exit(f"fit: via {tokens[k]} of net {name} has no known layers")
                        counts[via] += 1
                        k += 1
                continue
            k += 1
        if routed:
            nets[name] = {"lengths": lengths, "vias": counts, "wide": wide}
    return nets


def read_spef(path):
    """Return each net's wire capacitance (pF) and summed resistance (kohm)."""
    cap_scale = {"PF": 1.0, "FF": 1e-3}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    names = {}
    nets = {}
    cap_unit = res_unit = None
    current = None
    part = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_unit = float(words[1]) * cap_scale[words[2].upper()]
            elif head == "*R_UNIT":
                res_unit = float(words[1]) * res_scale[words[2].upper()]
            elif head == "*NAME_MAP":
                part = "map"
            elif part == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = plain(words[1])
            elif head == "*D_NET":
                current = names.get(words[1], plain(words[1]))
                nets[current] = {"cap": 0.0, "res": 0.0}
                part = None
            elif head in ("*CONN", "*CAP", "*RES"):
                part = head
            elif head == "*END":
                current = None
                part = None
            elif current and part == "*CAP" and len(words) in (3, 4):
                nets[current]["cap"] += float(words[-1]) * cap_unit
            elif current and part == "*RES" and len(words) == 4:
                nets[current]["res"] += float(words[-1]) * res_unit
    if cap_unit is None or res_unit is None:
        sys.exit("fit: no units in " + path)
    return nets


def fit(rows, columns, target):
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    values = numpy.array([row[target] for row in rows])
    used = [k for k, column in enumerate(columns) if matrix[:, k].sum() > 0]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], values, rcond=None)
    result = dict.fromkeys(columns, 0.0)
    for k, value in zip(used, solution):
        result[columns[k]] = float(value)
    predicted = matrix @ numpy.array([result[column] for column in columns])
    error = numpy.abs(predicted - values).sum() / max(values.sum(), 1e-30)
    return result, error


def main():
    parser = argparse.ArgumentParser(description="Fit wire R and C per layer to an extracted SPEF")
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--min-length", type=float, default=20.0, help="fit nets longer than this, um")
    parser.add_argument("--out", help="write the fitted values as set_layer_rc and set_wire_rc lines")
    parser.add_argument("--run", default="unnamed", help="name of the run that the files come from")
    parser.add_argument("--routes", help="prefix of the global routes' unit-value files, PREFIX_met1.spef to PREFIX_met4.spef")
    parser.add_argument("--placement", help="prefix of the placement's unit-value files, PREFIX_met1.spef (x) and PREFIX_met2.spef (y)")
    args = parser.parse_args()

    print(f"fit: reading {args.def_file}")
    wires = read_def(args.def_file)
    print(f"fit: reading {args.spef_file}")
    parasitics = read_spef(args.spef_file)

    # Take nets that both files have, longer than the least length
    kinds = {"signal": [], "wide": []}
    missing = 0
    for name, wire in wires.items():
        if name not in parasitics:
            missing += 1
            continue
        total = sum(wire["lengths"].values())
        if total < args.min_length:
            continue
        row = dict(wire["lengths"])
        row.update(wire["vias"])
        row.update(parasitics[name])
        kinds["wide" if wire["wide"] else "signal"].append(row)
    print(f"fit: {len(wires)} routed nets, {missing} missing from the SPEF, "
          f"{len(kinds['signal'])} signal and {len(kinds['wide'])} wide nets fitted")
    if missing:
        print(f"fit: FAIL {missing} routed nets have no parasitics")

    lines = []
    results = {}
    for kind, rows in kinds.items():
        if not rows:
            continue
        capacitance, cap_error = fit(rows, LAYERS + WIDE, "cap")
        resistance, res_error = fit(rows, LAYERS + WIDE + VIAS, "res")
        results[kind] = (capacitance, resistance)
        print(f"fit: {kind} nets, mean error {100 * cap_error:.1f}% on capacitance, {100 * res_error:.1f}% on resistance")
        for layer in LAYERS + WIDE:
            length = sum(row[layer] for row in rows)
            if length > 0:
                print(f"fit: {kind} {layer:5s} {length / 1000:9.1f} mm  "
                      f"{capacitance[layer]:.4e} pF/um  {resistance[layer]:.4e} kohm/um")
        for via in VIAS:
            count = sum(row[via] for row in rows)
            if count > 0:
                print(f"fit: {kind} {via:5s} {count:9d} cuts {resistance[via]:.4e} kohm")

    if not args.out:
        return 1 if missing else 0
    if "signal" not in results or "wide" not in results or not args.routes or not args.placement:
        sys.exit("fit: FAIL the file needs signal and wide nets and both estimates' lengths")

    # Scale each layer's values by the routed length over the length that
    # the estimate sees on it, so that the estimate's totals match
    capacitance, resistance = results["signal"]
    signal = [name for name, wire in wires.items() if not wire["wide"] and not name.startswith(("clock_", "apb_clock_"))]
    routed = {layer: sum(wires[name]["lengths"][layer] for name in signal) for layer in LAYERS}
    estimated = {}
    for layer in LAYERS[1:5]:
        values = read_spef(f"{args.routes}_{layer}.spef")
        estimated[layer] = sum(values[name]["cap"] for name in signal if name in values)
    placed = {}
    for axis, layer in (("x", "met1"), ("y", "met2")):
        values = read_spef(f"{args.placement}_{layer}.spef")
        placed[axis] = sum(values[name]["cap"] for name in signal if name in values)
    wide_cap, wide_res = results["wide"]
    wide_length = sum(wires[name]["lengths"][layer] for name in wires for layer in WIDE)
    wide_capacitance = sum(wide_cap[layer] * sum(wires[name]["lengths"][layer] for name in wires) for layer in WIDE) / wide_length
    wide_resistance = sum(wide_res[layer] * sum(wires[name]["lengths"][layer] for name in wires) for layer in WIDE) / wide_length

    with open(args.out, "w") as out:
        out.write("# Wire resistance and capacitance for estimates\n")
        out.write(f"# Generated by scripts/fit_rc.py (make rc-fit) from run {args.run}: do not edit\n\n")
        out.write("# Each layer, scaled to the length that global routing sees (kohm and pF per um)\n")
        for layer in LAYERS[1:5]:
            share = routed[layer] / estimated[layer]
            out.write(f"set_layer_rc -layer {layer} -capacitance {capacitance[layer] * share:.4e} "
                      f"-resistance {resistance[layer] * share:.4e}\n")
        out.write("set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02\n")
        out.write("set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 1.781e-05\n\n")
        out.write("# Vias (kohm a cut)\n")
        for via in VIAS[:4]:
            out.write(f"set_layer_rc -via {via} -resistance {resistance[via]:.4e}\n")
        out.write("set_layer_rc -via via4 -resistance 5.800e-06\n\n")
        out.write("# Signal wires at placement, by direction over the layers that run that way\n")
        figures = {}
        for axis, layers in (("x", ("met1", "met3")), ("y", ("met2", "met4"))):
            figures[axis] = (sum(capacitance[layer] * routed[layer] for layer in layers) / placed[axis],
                             sum(resistance[layer] * routed[layer] for layer in layers) / placed[axis])
        out.write(f"set_wire_rc -signal -h_capacitance {figures['x'][0]:.4e} -h_resistance {figures['x'][1]:.4e} "
                  f"-v_capacitance {figures['y'][0]:.4e} -v_resistance {figures['y'][1]:.4e}\n\n")
        out.write("# Clock wires at placement, at the double width of met3 and met4\n")
        out.write("# Placement estimates price clock nets by the signal figures, so the\n")
        out.write("# clock tree sets these as signal figures while it balances.\n")
        out.write(f"set clock_wire_capacitance {wide_capacitance:.4e}\n")
        out.write(f"set clock_wire_resistance {wide_resistance:.4e}\n")
        out.write("set_wire_rc -clock -capacitance $clock_wire_capacitance -resistance $clock_wire_resistance\n")
    print(f"fit: wrote {args.out}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
