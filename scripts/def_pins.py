# DEF pin reader

import re

# Pin shapes relative to the placement point, turned by the orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []

    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.pins = {}

    def microns(self, value):
        return value / self.units


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def read_point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"no point at '{' '.join(tokens[at:at + 4])}'")
    return int(tokens[at + 1]), int(tokens[at + 2]), at + 4


# Read one pin statement, from '-' to ';'
def read_pin(statement):
    tokens = tokens_of(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"pin statement without a name: {statement[:80]}")
    pin = Pin(tokens[1])
    ports = []
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"pin {pin.name}: unexpected '{tokens[at]}'")
        keyword = tokens[at + 1]
        at += 2
        if keyword == "NET":
            pin.net = tokens[at]
            at += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = tokens[at]
            at += 1
        elif keyword == "USE":
            pin.use = tokens[at]
            at += 1
        elif keyword == "PORT":
            ports.append({"boxes": [], "place": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"boxes": [], "place": None})
            layer = tokens[at]
            at += 1
            if tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            x1, y1, at = read_point(tokens, at)
            x2, y2, at = read_point(tokens, at)
            ports[-1]["boxes"].append((layer, x1, y1, x2, y2))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                raise DefError(f"pin {pin.name}: placed before any shape")
            x, y, at = read_point(tokens, at)
            orientation = tokens[at]
            at += 1
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin.name}: unknown orientation {orientation}")
            ports[-1]["place"] = (x, y, orientation)
        else:
            raise DefError(f"pin {pin.name}: cannot read '+ {keyword}'")
    for port in ports:
        if port["place"] is None:
            raise DefError(f"pin {pin.name}: a port is not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["boxes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin.shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if pin.direction is None:
        raise DefError(f"pin {pin.name}: no direction")
    if not pin.shapes:
        raise DefError(f"pin {pin.name}: no shape")
    return pin


# Read the design's name, units, die and pins
def read_def(path):
    design = Design()
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = match.group(1) if match else None
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    design.units = int(match.group(1))
    match = re.search(r"^DIEAREA\s+([^;]*);", text, re.M)
    if not match:
        raise DefError(f"{path}: no DIEAREA")
    numbers = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
    if len(numbers) != 4:
        raise DefError(f"{path}: DIEAREA is not a rectangle")
    design.die = tuple(numbers)
    match = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no PINS section")
    count = int(match.group(1))
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        pin = read_pin(statement.strip())
        if pin.name in design.pins:
            raise DefError(f"{path}: pin {pin.name} given twice")
        design.pins[pin.name] = pin
    if len(design.pins) != count:
        raise DefError(f"{path}: PINS gives {count} pins, the section holds {len(design.pins)}")
    return design
