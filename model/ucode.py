# Morwong-TNL microcode assembler

import re
import sys
from pathlib import Path

SOURCES = {"position": 0, "normal": 1, "eye normal": 2, "light terms": 3}

DESTINATIONS = {
    "none": 0,
    "clip x": 1, "clip y": 2, "clip z": 3, "clip w": 4,
    "eye nx": 5, "eye ny": 6, "eye nz": 7,
    "diffuse": 8, "specular input": 9,
    "red": 10, "green": 11, "blue": 12,
}

OP_NOP = 0
OP_DOT = 1

POSITION_ONLY = """
    0  DOT row 3  src position -> clip w
    1  DOT row 0  src position -> clip x
    2  DOT row 1  src position -> clip y
    3  DOT row 2  src position -> clip z    end
"""

LIT = """
    16 DOT row 4  src normal   -> eye nx
    17 DOT row 5  src normal   -> eye ny
    18 DOT row 6  src normal   -> eye nz
    19 DOT row 3  src position -> clip w
    20 DOT row 0  src position -> clip x
    21 DOT row 1  src position -> clip y
    22 DOT row 2  src position -> clip z    end_unlit
    23 DOT row 16 light_rel src eye normal  -> diffuse
    24 DOT row 17 light_rel src eye normal  -> specular input
    25 DOT row 18 light_rel src light terms -> red
    26 DOT row 19 light_rel src light terms -> green
    27 DOT row 20 light_rel src light terms -> blue   loop target 23, end
"""

POSITION_ONLY_ENTRY = 0
LIT_ENTRY = 16

LINE_PATTERN = re.compile(
    r"^(?P<address>\d+)\s+"
    r"(?:(?P<nop>NOP)|DOT\s+row\s+(?P<row>\d+)\s+(?P<light_rel>light_rel\s+)?"
    r"src\s+(?P<source>[a-z ]+?)\s*->\s*(?P<destination>[a-z ]+?))"
    r"(?P<flags>(?:\s+(?:end_unlit|end|loop\s+target\s+\d+),?)*)\s*$")


class AssemblyError(Exception):
    pass


def encode(op=OP_NOP, row=0, source=0, destination=0, end=False,
           end_unlit=False, loop=False, light_rel=False, target=0):
    return ((op << 60) | (int(end) << 59) | (int(end_unlit) << 58)
            | (int(loop) << 57) | (int(light_rel) << 56) | (row << 48)
            | (source << 44) | (destination << 40) | target)


def decode(word):
    return {
        "op": (word >> 60) & 0xF,
        "end": bool((word >> 59) & 1),
        "end_unlit": bool((word >> 58) & 1),
        "loop": bool((word >> 57) & 1),
        "light_rel": bool((word >> 56) & 1),
        "row": (word >> 48) & 0x3F,
        "source": (word >> 44) & 0x7,
        "destination": (word >> 40) & 0xF,
        "target": word & 0xFF,
    }


def assemble_line(line):
    match = LINE_PATTERN.match(line.strip())
    if not match:
        raise AssemblyError(f"cannot parse: {line.strip()}")
    address = int(match["address"])
    flags = match["flags"].replace(",", " ").split()
    loop = "loop" in flags
    target = int(flags[flags.index("target") + 1]) if loop else 0
    if match["nop"]:
        fields = {"op": OP_NOP}
    else:
        row = int(match["row"])
        if row > 63:
            raise AssemblyError(f"row {row} out of range: {line.strip()}")
        if match["source"] not in SOURCES or match["destination"] not in DESTINATIONS:
            raise AssemblyError(f"unknown operand: {line.strip()}")
        fields = {
            "op": OP_DOT,
            "row": row,
            "light_rel": bool(match["light_rel"]),
            "source": SOURCES[match["source"]],
            "destination": DESTINATIONS[match["destination"]],
        }
    word = encode(end="end" in flags, end_unlit="end_unlit" in flags,
                  loop=loop, target=target, **fields)
    return address, word


def assemble(*programs):
    image = [0] * 256
    used = set()
    for program in programs:
        for line in program.strip().splitlines():
            address, word = assemble_line(line)
            if address in used or address > 255:
                raise AssemblyError(f"address {address} used twice or out of range")
            used.add(address)
            image[address] = word
    return image


def reference_image():
    return assemble(POSITION_ONLY, LIT)


def format_image(image):
    return "".join(f"{word:016x}\n" for word in image)


def read_image(path):
    lines = Path(path).read_text().split()
    if len(lines) != 256:
        raise AssemblyError(f"{path}: {len(lines)} instructions, expected 256")
    return [int(line, 16) for line in lines]


def write_image(directory):
    path = Path(directory) / "ucode.hex"
    path.write_text(format_image(reference_image()))
    return path


def main(arguments):
    directory = Path(arguments[0]) if arguments else Path(__file__).resolve().parent.parent / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)
    path = write_image(directory)
    print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
