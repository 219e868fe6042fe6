#!/usr/bin/env python3
# Views sanity check

import argparse
import re
import sys

from def_pins import DefError, read_def

# Conditions that each corner's name states
CORNER_NAME = re.compile(r"^(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)$")

# Load at which clock-to-output is compared, the SDC's port load in pF
OUTPUT_LOAD = 0.015

failures = []


def fail(message):
    failures.append(message)
    print(f"views check: FAIL {message}", flush=True)


class CheckError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    text = text.replace("\\\n", " ")
    at = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != at:
            raise CheckError(f"line {line}: cannot read '{text[at:at + 40]}'")
        token = match.group(0)
        at = match.end()
        if token.isspace() or token.startswith("/*"):
            line += token.count("\n")
            continue
        yield token, line
        line += token.count("\n")
    if at != len(text):
        raise CheckError(f"line {line}: cannot read '{text[at:at + 40]}'")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Read one group's body up to its closing brace
def read_body(group, tokens):
    while True:
        token, line = next(tokens, (None, None))
        if token is None:
            raise CheckError(f"group {group.kind} is not closed")
        if token == "}":
            return
        name = token
        token, line = next(tokens, (None, line))
        if token == ":":
            value, line = next(tokens, (None, line))
            end, line = next(tokens, (None, line))
            if value is None or end != ";":
                raise CheckError(f"line {line}: attribute {name} does not end in ';'")
            group.attributes[name] = unquote(value)
        elif token == "(":
            arguments = []
            while True:
                token, line = next(tokens, (None, line))
                if token is None:
                    raise CheckError(f"line {line}: {name}( is not closed")
                if token == ")":
                    break
                if token != ",":
                    arguments.append(unquote(token))
            token, line = next(tokens, (None, line))
            if token == "{":
                child = Group(name, arguments)
                read_body(child, tokens)
                group.groups.append(child)
            elif token == ";":
                group.attributes.setdefault(name, arguments)
            else:
                raise CheckError(f"line {line}: {name}(...) followed by '{token}'")
        else:
            raise CheckError(f"line {line}: '{name}' followed by '{token}'")


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
        token, line = next(tokens, (None, 0))
        if token != "library":
            raise CheckError(f"{path} does not begin with library")
        if next(tokens)[0] != "(":
            raise CheckError(f"{path}: library has no name")
        arguments = []
        for token, line in tokens:
            if token == ")":
                break
            arguments.append(unquote(token))
        if next(tokens)[0] != "{":
            raise CheckError(f"{path}: library has no body")
        library = Group("library", arguments)
        read_body(library, tokens)
        rest = next(tokens, None)
        if rest is not None:
            raise CheckError(f"{path}: text after the library, line {rest[1]}")
    return library


def numbers(values):
    if isinstance(values, str):
        values = [values]
    return [float(item) for value in values for item in value.split(",")]


# Interpolate a table at transition x and load y, clamped to its ends
def table_at(table, templates, transition, load):
    template = templates.get(table.name(), {})
    axes = {}
    for number in ("1", "2"):
        variable = template.get(f"variable_{number}")
        index = table.attributes.get(f"index_{number}", template.get(f"index_{number}"))
        if variable is not None:
            axes[variable] = numbers(index)
    values = numbers(table.attributes["values"])

    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        for at in range(len(axis) - 1):
            if value <= axis[at + 1] or at == len(axis) - 2:
                share = (value - axis[at]) / (axis[at + 1] - axis[at])
                return at, at + 1, min(max(share, 0.0), 1.0)

    slew_axis = axes.get("input_net_transition", [0.0])
    load_axis = axes.get("total_output_net_capacitance", [0.0])
    if len(values) != len(slew_axis) * len(load_axis):
        raise CheckError(f"table {table.kind} has {len(values)} values for {len(slew_axis)} x {len(load_axis)}")
    order = list(axes)
    slew_first = not order or order[0] == "input_net_transition"
    s0, s1, ss = locate(slew_axis, transition)
    l0, l1, ls = locate(load_axis, load)

    def value(slew, cap):
        if slew_first:
            return values[slew * len(load_axis) + cap]
        return values[cap * len(slew_axis) + slew]

    low = value(s0, l0) * (1 - ls) + value(s0, l1) * ls
    high = value(s1, l0) * (1 - ls) + value(s1, l1) * ls
    return low * (1 - ss) + high * ss


# Figures of one timing view
def read_view(corner, path, design):
    library = read_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != design:
        raise CheckError(f"{path} holds cells {[cell.name() for cell in cells]}, not {design} alone")
    cell = cells[0]
    templates = {group.name(): group.attributes for group in library.children("lu_table_template")}
    view = {
        "path": path,
        "temperature": float(library.attributes.get("nom_temperature", "nan")),
        "voltage": float(library.attributes.get("nom_voltage", "nan")),
        "pins": {},
        "supplies": sorted(group.name() for group in cell.children("pg_pin")),
        "arcs": {},
        "clock_to_output": {},
        "insertion": {},
    }
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins.extend(bus.children("pin"))
    for pin in pins:
        name = pin.name()
        view["pins"][name] = pin.attributes.get("direction")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if related is None and kind in ("max_clock_tree_path", "min_clock_tree_path"):
                related = name
            if related is None:
                raise CheckError(f"{path}: a timing group of {name} has no related_pin")
            view["arcs"].setdefault((related, kind), set()).add(name)
            if kind == "rising_edge":
                delays = [table_at(table, templates, 0.0, OUTPUT_LOAD)
                          for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                if not delays:
                    raise CheckError(f"{path}: the arc from {related} to {name} has no delay table")
                worst = max(delays + [view["clock_to_output"].get((related, name), 0.0)])
                view["clock_to_output"][(related, name)] = worst
            if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                delays = [max(numbers(table.attributes["values"]))
                          for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                if delays:
                    view["insertion"][(name, kind)] = max(delays)
    return view


# Abstract

def read_lef(path):
    macros = {}
    macro = None
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO":
                    macro = {"name": words[1], "size": None, "pins": {}, "obstructions": []}
                    macros[words[1]] = macro
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro["name"] and pin is None:
                macro = None
                section = None
                continue
            if pin is not None:
                if keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [round(float(word) * 1000) for word in words[1:5]]
                    pin["shapes"].append((layer, *values))
                elif keyword == "POLYGON":
                    raise CheckError(f"{path} line {number}: a pin polygon, which this check cannot read")
                elif keyword in ("PORT", "END", "SHAPE", "CLASS") or keyword.startswith("ANTENNA"):
                    pass
                else:
                    raise CheckError(f"{path} line {number}: cannot read '{raw.strip()}'")
                continue
            if section == "OBS":
                if keyword == "END":
                    section = None
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [round(float(word) * 1000) for word in words[1:5]]
                    macro["obstructions"].append((layer, *values))
                elif keyword == "POLYGON":
                    raise CheckError(f"{path} line {number}: an obstruction polygon, which this check cannot read")
                else:
                    raise CheckError(f"{path} line {number}: cannot read '{raw.strip()}'")
                continue
            if keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif keyword == "OBS":
                section = "OBS"
                layer = None
            elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                pass
            else:
                raise CheckError(f"{path} line {number}: cannot read '{raw.strip()}'")
    return macros


def check_lef(path, design):
    macros = read_lef(path)
    if design.name not in macros:
        fail(f"the abstract has no macro {design.name}")
        return
    macro = macros[design.name]
    scale = 1000 / design.units
    die = [round(value * scale) for value in design.die]
    if macro["size"] != (die[2] - die[0], die[3] - die[1]):
        fail(f"the abstract's size {macro['size']} is not the die's {die}")
    missing = sorted(set(design.pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(design.pins))
    for name in missing:
        fail(f"the abstract lacks pin {name}")
    for name in extra:
        fail(f"the abstract has pin {name}, which the DEF lacks")
    matched = 0
    shapes = 0
    for name in sorted(set(design.pins) & set(macro["pins"])):
        pin = design.pins[name]
        lef_pin = macro["pins"][name]
        if lef_pin["direction"] != pin.direction:
            fail(f"pin {name} is {lef_pin['direction']} in the abstract, {pin.direction} in the DEF")
        if lef_pin["use"] != pin.use:
            fail(f"pin {name} has use {lef_pin['use']} in the abstract, {pin.use} in the DEF")
        lef_shapes = set(lef_pin["shapes"])
        for layer, x1, y1, x2, y2 in pin.shapes:
            shapes += 1
            box = (layer, round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
            if box in lef_shapes:
                matched += 1
            else:
                fail(f"pin {name}: the DEF's {layer} shape {box[1:]} is not in the abstract")
    print(f"views check: abstract {macro['size'][0] / 1000} by {macro['size'][1] / 1000} um, "
          f"{len(macro['pins'])} pins, {matched} of {shapes} DEF pin shapes found")
    return macro


def overlaps(low, high, first, last):
    return first < high and last > low


# The SoC's met5 straps over the abstract: each track over the die must
# meet no met5 obstruction and no met5 pin shape of another net, and every
# supply pin must have met5 shapes on its own net's tracks
def check_met5(macro, tracks, pitch, width):
    if macro is None or macro["size"] is None:
        fail("the abstract has no size, so its met5 tracks cannot be checked")
        return
    size_y = macro["size"][1]
    pitch = round(pitch * 1000)
    half = round(width * 1000) // 2
    if pitch <= 0 or half <= 0:
        raise CheckError("the met5 pitch and width must be positive")
    bands = {}
    for net, offset in tracks.items():
        centre = round(offset * 1000)
        while centre + half > 0:
            centre -= pitch
        centre += pitch
        bands[net] = []
        while centre - half < size_y:
            bands[net].append(centre)
            centre += pitch
        if not bands[net]:
            fail(f"no met5 track of {net} lies inside the abstract")
    met5_obstructions = [box for box in macro["obstructions"] if box[0] == "met5"]
    met5_pins = [(name, box) for name, pin in macro["pins"].items()
                 for box in pin["shapes"] if box[0] == "met5"]
    blocked = []
    crossed = []
    for net, centres in sorted(bands.items()):
        for centre in centres:
            low, high = centre - half, centre + half
            if any(overlaps(low, high, box[2], box[4]) for box in met5_obstructions):
                blocked.append((net, centre))
            for name, box in met5_pins:
                if name != net and overlaps(low, high, box[2], box[4]):
                    crossed.append((net, centre, name))
    count = sum(len(centres) for centres in bands.values())
    if blocked:
        net, centre = blocked[0]
        fail(f"the abstract blocks {len(blocked)} of {count} SoC met5 tracks with met5 obstructions, "
             f"such as {net} at {centre / 1000} um")
    if crossed:
        net, centre, name = crossed[0]
        fail(f"{len(crossed)} met5 pin shapes of other nets lie on SoC met5 tracks, "
             f"such as {name} on the {net} track at {centre / 1000} um")
    on_track = {}
    for net in sorted(bands):
        pin = macro["pins"].get(net)
        if pin is None:
            fail(f"the abstract has no pin {net} for its met5 tracks")
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            fail(f"pin {net} has use {pin['use']}, not POWER or GROUND")
        shapes = [box for box in pin["shapes"] if box[0] == "met5"]
        if not shapes:
            fail(f"supply pin {net} has no met5 shape for the SoC's straps to join")
        centres = set(bands[net])
        off = [box for box in shapes if box[4] - box[2] != 2 * half or (box[2] + half) not in centres]
        if off:
            box = off[0]
            fail(f"{len(off)} met5 shapes of {net} lie off its SoC tracks, such as {tuple(value / 1000 for value in box[1:])}")
        on_track[net] = len(shapes) - len(off)
    for net, centres in sorted(bands.items()):
        print(f"views check: met5 {net}: {len(centres)} SoC tracks over the die, "
              f"{len([1 for item in blocked if item[0] == net])} blocked, "
              f"{on_track.get(net, 0)} pin shapes on them")
    print(f"views check: met5 obstructions {len(met5_obstructions)}, "
          f"other layers blocked: {' '.join(sorted({box[0] for box in macro['obstructions']} - {'met5'})) or 'none'}")


# Parasitics

CAPACITANCE_UNITS = {"PF": 1.0, "FF": 1e-3}

# Least step in total capacitance from one corner's SPEF to the next. The
# kit's maximum, nominal and minimum rules lie about 11% apart, while one
# rules file used at every corner gives totals that differ only in the
# last digits.
CAPACITANCE_STEP = 0.02

# Comment line in which the views flow names a SPEF's extraction rules
RULES_COMMENT = b"// Extraction rules:"


# Total capacitance of every net, in pF, from the *D_NET lines
def read_spef(path):
    spef = {"path": path, "design": None, "rules": None, "unit": None, "nets": 0, "capacitance": 0.0}
    with open(path, "rb") as handle:
        for raw in handle:
            if raw.startswith(b"*D_NET"):
                words = raw.split()
                if len(words) < 3:
                    raise CheckError(f"{path}: cannot read '{raw.decode(errors='replace').strip()}'")
                spef["nets"] += 1
                spef["capacitance"] += float(words[2])
            elif spef["nets"] == 0 and raw.startswith(RULES_COMMENT):
                spef["rules"] = raw[len(RULES_COMMENT):].decode().strip()
            elif spef["nets"] == 0 and raw.startswith(b"*DESIGN "):
                spef["design"] = raw.split(None, 1)[1].decode().strip().strip('"')
            elif spef["nets"] == 0 and raw.startswith(b"*C_UNIT"):
                words = raw.decode().split()
                if len(words) != 3 or words[2].upper() not in CAPACITANCE_UNITS:
                    raise CheckError(f"{path}: cannot read '{raw.decode().strip()}'")
                spef["unit"] = float(words[1]) * CAPACITANCE_UNITS[words[2].upper()]
    if spef["unit"] is None:
        raise CheckError(f"{path} has no *C_UNIT")
    spef["capacitance"] *= spef["unit"]
    return spef


# Each corner's SPEF against the others: its own rules, the same nets, and
# the slow corner's maximum rules above the typical's nominal ones above
# the fast corner's minimum ones
def check_spefs(spefs, design, rules):
    order = [corner for prefix in ("ss", "tt", "ff") for corner in sorted(spefs) if corner.startswith(prefix)]
    for corner in order + sorted(set(spefs) - set(order)):
        spef = spefs[corner]
        if spef["design"] != design:
            fail(f"{corner} SPEF holds {spef['design']}, not {design}")
        if spef["nets"] == 0:
            fail(f"{corner} SPEF holds no net")
        if spef["rules"] is None:
            fail(f"{corner} SPEF names no extraction rules")
        elif corner in rules and spef["rules"] != rules[corner]:
            fail(f"{corner} SPEF was extracted with {spef['rules']}, not {rules[corner]}")
        print(f"views check: {corner} SPEF {spef['nets']} nets, {spef['capacitance']:.1f} pF in all, "
              f"rules {spef['rules']}")
    for corner in sorted(set(rules) - set(spefs)):
        fail(f"--rules names {corner}, which has no SPEF")
    named = [spef["rules"] for spef in spefs.values() if spef["rules"] is not None]
    if len(set(named)) < len(named):
        fail("two corners' SPEF files name the same extraction rules")
    if len({spef["nets"] for spef in spefs.values()}) > 1:
        fail("the SPEF files hold different numbers of nets: "
             + ", ".join(f"{corner} {spef['nets']}" for corner, spef in sorted(spefs.items())))
    if len(order) != 3 or len(spefs) != 3:
        fail(f"the SPEF corners {sorted(spefs)} are not one slow, one typical and one fast")
        return
    for higher, lower in zip(order, order[1:]):
        if spefs[lower]["capacitance"] > (1 - CAPACITANCE_STEP) * spefs[higher]["capacitance"]:
            fail(f"{lower} total capacitance {spefs[lower]['capacitance']:.1f} pF not below "
                 f"{higher} {spefs[higher]['capacitance']:.1f} pF by {100 * CAPACITANCE_STEP:.0f}%")
    slow, typical, fast = (spefs[corner]["capacitance"] for corner in order)
    if typical > 0:
        print(f"views check: total capacitance against {order[1]}: "
              f"{order[0]} {100 * (slow / typical - 1):+.1f}%, {order[2]} {100 * (fast / typical - 1):+.1f}%")


def check_views(arguments):
    design = read_def(arguments.def_file)
    if design.name != arguments.design:
        fail(f"the DEF holds {design.name}, not {arguments.design}")
    signals = {name: pin.direction for name, pin in design.pins.items() if not pin.is_supply()}
    supplies = sorted(name for name, pin in design.pins.items() if pin.is_supply())
    print(f"views check: DEF {len(signals)} signal pins, supplies {' '.join(supplies)}")

    macro = check_lef(arguments.lef, design)
    tracks = {}
    for item in arguments.met5_track:
        net, _, offset = item.partition("=")
        if not net or not offset:
            raise CheckError(f"--met5-track {item} is not NET=OFFSET")
        tracks[net] = float(offset)
    if tracks:
        if arguments.met5_pitch is None or arguments.met5_width is None:
            raise CheckError("--met5-track needs --met5-pitch and --met5-width")
        check_met5(macro, tracks, arguments.met5_pitch, arguments.met5_width)
    if arguments.abstract_only:
        return

    views = {}
    for item in arguments.lib:
        corner, _, path = item.partition("=")
        match = CORNER_NAME.match(corner)
        if not match or not path:
            raise CheckError(f"--lib {item} is not CORNER=PATH with a corner such as ss_100C_1v60")
        view = read_view(corner, path, arguments.design)
        views[corner] = view
        temperature = float(match.group(3)) * (-1 if match.group(2) else 1)
        voltage = float(f"{match.group(4)}.{match.group(5)}")
        if abs(view["temperature"] - temperature) > 0.01 or abs(view["voltage"] - voltage) > 0.001:
            fail(f"{corner} view states {view['temperature']} C and {view['voltage']} V")

        # Ports
        directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
        pins = {name: directions.get(direction, direction) for name, direction in view["pins"].items()}
        for name in sorted(set(signals) - set(pins)):
            fail(f"{corner} view lacks port {name}")
        for name in sorted(set(pins) - set(signals)):
            fail(f"{corner} view has port {name}, which the DEF lacks")
        for name in sorted(set(pins) & set(signals)):
            if pins[name] != signals[name]:
                fail(f"{corner} view gives {name} as {pins[name]}, the DEF as {signals[name]}")
        if view["supplies"] != supplies:
            fail(f"{corner} view has supply pins {view['supplies']}, the DEF {supplies}")

        # Arcs of each clock
        for clock in arguments.clock:
            counts = {kind: len(view["arcs"].get((clock, kind), ()))
                      for kind in ("setup_rising", "hold_rising", "rising_edge")}
            for kind, count in counts.items():
                if not count:
                    fail(f"{corner} view has no {kind} arc of {clock}")
            outputs = [value for (related, _), value in view["clock_to_output"].items() if related == clock]
            insertion = [view["insertion"].get((clock, kind)) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
            insertion_text = "no tree arcs" if None in insertion else \
                f"tree {insertion[0]:.3f} to {insertion[1]:.3f} ns"
            print(f"views check: {corner} {clock}: {counts['setup_rising']} setup, {counts['hold_rising']} hold, "
                  f"{counts['rising_edge']} clock-to-output arcs, clock-to-output "
                  f"{min(outputs, default=0):.3f} to {max(outputs, default=0):.3f} ns at {OUTPUT_LOAD} pF, {insertion_text}")
        timed = set()
        for (related, kind), names in view["arcs"].items():
            timed |= names
            if kind in ("setup_rising", "hold_rising", "rising_edge"):
                timed.add(related)
        untimed = sorted(set(pins) - timed)
        print(f"views check: {corner} ports without an arc: {len(untimed)} ({' '.join(untimed)})")

    # Parasitics of each corner
    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in views or not path:
            raise CheckError(f"--spef {item} is not CORNER=PATH with a corner of a --lib")
        spefs[corner] = read_spef(path)
    for corner in sorted(set(views) - set(spefs)):
        fail(f"{corner} has no SPEF")
    rules = {}
    for item in arguments.rules:
        corner, _, name = item.partition("=")
        if not corner or not name:
            raise CheckError(f"--rules {item} is not CORNER=FILE")
        rules[corner] = name
    check_spefs(spefs, arguments.design, rules)

    # Order of the corners
    slow = [corner for corner in views if corner.startswith("ss")]
    fast = [corner for corner in views if corner.startswith("ff")]
    if len(views) != 3 or len(slow) != 1 or len(fast) != 1:
        fail(f"the corners {sorted(views)} are not one slow, one typical and one fast")
        return
    slow = views[slow[0]], slow[0]
    fast = views[fast[0]], fast[0]
    common = sorted(set(slow[0]["clock_to_output"]) & set(fast[0]["clock_to_output"]))
    if not common:
        fail("the slow and fast views share no clock-to-output arc")
    not_faster = [key for key in common if fast[0]["clock_to_output"][key] >= slow[0]["clock_to_output"][key]]
    if not_faster:
        related, name = not_faster[0]
        fail(f"{fast[1]} clock-to-output of {len(not_faster)} arcs not below {slow[1]}, "
             f"such as {related} to {name}: {fast[0]['clock_to_output'][not_faster[0]]:.3f} ns against "
             f"{slow[0]['clock_to_output'][not_faster[0]]:.3f} ns")
    corners = sorted(views)
    for first in range(len(corners)):
        for second in range(first + 1, len(corners)):
            if views[corners[first]]["clock_to_output"] == views[corners[second]]["clock_to_output"]:
                fail(f"{corners[first]} and {corners[second]} give the same clock-to-output on every arc")
    for clock in arguments.clock:
        figures = []
        for corner in (slow[1], [c for c in corners if c.startswith("tt")][0], fast[1]):
            values = [value for (related, _), value in views[corner]["clock_to_output"].items() if related == clock]
            figures.append(f"{corner} {max(values, default=0):.3f} ns")
        print(f"views check: latest {clock} clock-to-output: {', '.join(figures)}")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views against the routed DEF.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=PATH, once a corner")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=PATH, once a corner")
    parser.add_argument("--rules", action="append", default=[],
                        help="CORNER=FILE, the name of the rules file that the corner's SPEF must name")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--met5-track", action="append", default=[],
                        help="NET=OFFSET, the centre of the SoC's first met5 strap of NET in um")
    parser.add_argument("--met5-pitch", type=float, help="pitch of each net's SoC met5 straps in um")
    parser.add_argument("--met5-width", type=float, help="width of the SoC's met5 straps in um")
    parser.add_argument("--abstract-only", action="store_true", help="read the DEF and the abstract alone")
    arguments = parser.parse_args()
    if not arguments.clock and not arguments.abstract_only:
        parser.error("name at least one --clock")
    try:
        check_views(arguments)
    except (CheckError, DefError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        fail(f"cannot read the views: {error}")
    if failures:
        print(f"views check: FAIL, {len(failures)} fault{'' if len(failures) == 1 else 's'}")
        sys.exit(1)
    print("views check: PASS")


if __name__ == "__main__":
    main()
