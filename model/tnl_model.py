# Morwong-TNL reference model

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import tnl_float as fp
import ucode

OPCODE_STATE = 1
OPCODE_DRAW = 2

ROW_COUNT = 64
MAX_LIGHTS = 8
VIEWPORT_SCALE_ROW = 7
VIEWPORT_OFFSET_ROW = 8
DRAW_COLOR_ROW = 9

# A program that runs this long without ending is taken to loop forever
MAX_PROGRAM_STEPS = 4096

DEST_CLIP = range(1, 5)
DEST_EYE = range(5, 8)
DEST_DIFFUSE = 8
DEST_SPECULAR = 9
DEST_COLOR = range(10, 13)

SOURCE_POSITION = 0
SOURCE_NORMAL = 1
SOURCE_EYE_NORMAL = 2
SOURCE_LIGHT_TERMS = 3

META_FIELDS = ("command beats", "vertex beats", "protocol error",
               "color saturation", "vertices")

# Revision 1 zeroes a light's specular term when its diffuse result is not
# positive, and adds the sticky COLOR_SATURATION flag, which the bench checks
REVISIONS = (0, 1)
EXPECTED_FILES = ("expect", "meta", "color")


class ModelError(Exception):
    pass


@dataclass
class Draw:
    index: int
    normals: bool
    lights: int
    entry: int
    rows: list


@dataclass
class Vertex:
    draw: int
    last: bool
    x: int
    y: int
    z: int
    inverse_w: int
    color: list
    saturated: bool
    beats: list


def word(data, half):
    return (data >> (32 * half)) & 0xFFFFFF


class Engine:
    def __init__(self, image, revision=0):
        if revision not in REVISIONS:
            raise ModelError(f"revision {revision} is not modelled")
        self.image = image
        self.revision = revision
        self.rows = [[fp.ZERO] * 4 for _ in range(ROW_COUNT)]
        self.protocol_error = False
        self.vertices = []
        self.draw_count = 0

    def run(self, beats):

        # Split the stream into packets at tlast
        packet = []
        for last, data in beats:
            packet.append(data)
            if last:
                self.packet(packet)
                packet = []
        if packet:
            raise ModelError("command stream ends inside a packet")
        return self

    def packet(self, beats):
        opcode = beats[0] >> 60
        if opcode == OPCODE_STATE:
            self.state_packet(beats)
        elif opcode == OPCODE_DRAW:
            self.draw_packet(beats)
        else:
            self.protocol_error = True

    def state_packet(self, beats):
        row = beats[0] & 0x3F
        payload = beats[1:]

        # Pad a row cut short with zero words
        if len(payload) % 2:
            payload = payload + [0]
            self.protocol_error = True

        for first, second in zip(payload[0::2], payload[1::2]):
            if row >= ROW_COUNT:
                self.protocol_error = True
                break
            self.rows[row] = [word(first, 0), word(first, 1),
                              word(second, 0), word(second, 1)]
            row += 1

    def draw_packet(self, beats):
        header = beats[0]
        normals = bool(header & 1)
        lights = (header >> 8) & 0xF
        entry = (header >> 16) & 0xFF
        if lights > MAX_LIGHTS:
            lights = MAX_LIGHTS
            self.protocol_error = True

        payload = beats[1:]
        if not payload:
            return

        # Snapshot the state seen by this draw's vertices
        draw = Draw(self.draw_count, normals, lights, entry,
                    [list(row) for row in self.rows])
        self.draw_count += 1

        # Pad a vertex cut short with zero words
        beats_per_vertex = 4 if normals else 2
        if len(payload) % beats_per_vertex:
            padding = beats_per_vertex - len(payload) % beats_per_vertex
            payload = payload + [0] * padding
            self.protocol_error = True

        count = len(payload) // beats_per_vertex
        for index in range(count):
            vertex_beats = payload[index * beats_per_vertex:(index + 1) * beats_per_vertex]
            position = [word(vertex_beats[0], 0), word(vertex_beats[0], 1),
                        word(vertex_beats[1], 0), word(vertex_beats[1], 1)]
            if normals:
                normal = [word(vertex_beats[2], 0), word(vertex_beats[2], 1),
                          word(vertex_beats[3], 0), word(vertex_beats[3], 1)]
            else:
                normal = [fp.ZERO] * 4
            clip, accumulator = self.run_program(draw, position, normal)
            self.vertices.append(
                self.output(draw, clip, accumulator, index == count - 1))

    def run_program(self, draw, position, normal):
        clip = [None] * 4
        eye = [None] * 3
        terms = [fp.ONE, None, None, fp.ZERO]
        diffuse_off = False
        accumulator = [0, 0, 0]
        pc = draw.entry
        light = 0

        for _ in range(MAX_PROGRAM_STEPS):
            instruction = ucode.decode(self.image[pc])

            # Issue a dot product
            if instruction["op"] == ucode.OP_DOT:
                row = instruction["row"]
                if instruction["light_rel"]:
                    row = (row + 5 * light) % ROW_COUNT
                a = draw.rows[row]
                b = self.operand(instruction["source"], position, normal, eye, terms,
                                 self.revision >= 1 and diffuse_off)
                result = fp.dot(a, b)

                # Write the result to its destination
                destination = instruction["destination"]
                if destination in DEST_CLIP:
                    clip[destination - DEST_CLIP.start] = result
                elif destination in DEST_EYE:
                    eye[destination - DEST_EYE.start] = result
                elif destination == DEST_DIFFUSE:
                    diffuse_off = not fp.is_positive(result)
                    terms[1] = fp.ZERO if diffuse_off else result
                elif destination == DEST_SPECULAR:
                    terms[2] = fp.specular_power(result, a[3])
                elif destination in DEST_COLOR:
                    channel = destination - DEST_COLOR.start
                    accumulator[channel] = min(accumulator[channel] + fp.to_u4_12(result), 0xFFFF)

            # Step the light loop or end the program
            if instruction["loop"]:
                light += 1
                if light < draw.lights:
                    pc = instruction["target"]
                    continue
            if instruction["end"] or (instruction["end_unlit"] and draw.lights == 0):
                break
            pc = (pc + 1) % len(self.image)
        else:
            raise ModelError(f"draw {draw.index}: program at {draw.entry} does not end")

        if None in clip:
            raise ModelError(f"draw {draw.index}: program at {draw.entry} leaves a clip value unwritten")
        return clip, accumulator

    @staticmethod
    def operand(source, position, normal, eye, terms, specular_off):
        if source == SOURCE_POSITION:
            return position
        if source == SOURCE_NORMAL:
            return normal
        if source == SOURCE_EYE_NORMAL:
            if None in eye:
                raise ModelError("program reads the eye normal before writing it")
            return eye + [fp.ZERO]
        if source == SOURCE_LIGHT_TERMS:
            if None in terms:
                raise ModelError("program reads the light terms before writing them")

            # Drop the specular term of a light whose diffuse result is not positive
            if specular_off:
                return [terms[0], terms[1], fp.ZERO, terms[3]]
            return terms

        # Read reserved sources 4 to 7 as zero
        return [fp.ZERO] * 4

    def output(self, draw, clip, accumulator, last):
        x, y, z, w = clip
        scale = draw.rows[VIEWPORT_SCALE_ROW]
        offset = draw.rows[VIEWPORT_OFFSET_ROW]

        # Project and map to the viewport
        inverse_w = fp.reciprocal(w)
        screen = [fp.add(fp.multiply(fp.multiply(value, inverse_w), scale[k]), offset[k])
                  for k, value in enumerate((x, y, z))]
        screen_x = fp.to_s12_4(screen[0])
        screen_y = fp.to_s12_4(screen[1])
        screen_z = fp.to_u0_24(screen[2])

        # Add the light accumulator to the draw color
        base = [fp.to_u4_12(channel) for channel in draw.rows[DRAW_COLOR_ROW]]
        color = [min(base[k] + accumulator[k], 0xFFFF) for k in range(3)] + [base[3]]
        saturated = any(channel > 0x1000 for channel in color)

        beats = [(False, (screen_z << 32) | (screen_y << 16) | screen_x),
                 (last, (fp.to_rgba8(color) << 32) | inverse_w)]
        return Vertex(draw.index, last, screen_x, screen_y, screen_z,
                      inverse_w, color, saturated, beats)

    def output_beats(self):
        return [beat for vertex in self.vertices for beat in vertex.beats]

    def colors(self):
        return [vertex.color for vertex in self.vertices]

    def meta(self, command_beats):
        return [command_beats, 2 * len(self.vertices), int(self.protocol_error),
                int(any(vertex.saturated for vertex in self.vertices)),
                len(self.vertices)]


def format_beat(last, data):
    return f"{int(last):x}{data:016x}"


def format_beats(beats):
    return "".join(format_beat(last, data) + "\n" for last, data in beats)


def format_meta(values):
    return "".join(f"{value:08x}\n" for value in values)


def format_colors(colors):
    return "".join(f"{alpha:04x}{blue:04x}{green:04x}{red:04x}\n" for red, green, blue, alpha in colors)


def expected_text(engine, meta):
    return {"expect": format_beats(engine.output_beats()),
            "meta": format_meta(meta),
            "color": format_colors(engine.colors())}


def case_file(case, name, revision):
    # Take the revision's own file where the case has one
    if revision:
        own = case / f"{name}.r{revision}.hex"
        if own.is_file():
            return own
    return case / f"{name}.hex"


def parse_beats(text, name):
    beats = []
    for number, line in enumerate(ucode.data_lines(text), 1):
        line = line.strip()
        if len(line) != 17 or line[0] not in "01":
            raise ModelError(f"{name} line {number}: malformed beat {line!r}")
        beats.append((line[0] == "1", int(line[1:], 16)))
    return beats


def run_case(case, image, revision):
    commands = parse_beats((case / "cmd.hex").read_text(), "cmd.hex")
    engine = Engine(image, revision).run(commands)
    return engine, engine.meta(len(commands))


def first_difference(expected_lines, model_lines):
    for number, (expected, model) in enumerate(zip(expected_lines, model_lines), 1):
        if expected != model:
            return f"line {number}: file {expected}, model {model}"
    return f"file has {len(expected_lines)} lines, model {len(model_lines)}"


def check_case(case, image, revision):
    files = [case / "cmd.hex"] + [case_file(case, name, revision) for name in EXPECTED_FILES]
    missing = [path.name for path in files if not path.is_file()]
    if missing:
        return f"MISSING {' '.join(missing)}"
    try:
        engine, meta = run_case(case, image, revision)
    except (ModelError, ValueError) as error:
        return f"ERROR {error}"

    # Compare vertex beats, metadata and colors with the files the bench loads
    own = []
    for path, text in zip(files[1:], expected_text(engine, meta).values()):
        committed = [line.strip() for line in ucode.data_lines(path.read_text())]
        model = text.split()
        if committed != model:
            return f"MISMATCH {path.name} {first_difference(committed, model)}"
        if path.name.endswith(f".r{revision}.hex"):
            own.append(path.name)

    return (f"OK ({meta[0]} command beats, {meta[1]} vertex beats, "
            f"protocol error {meta[2]}, color saturation {meta[3]}"
            f"{', own files ' + ' '.join(own) if own else ''})")


def check(directory, revision):
    directory = Path(directory)
    print(f"checking {directory} at revision {revision}")
    image_path = directory / "ucode.hex"
    if not image_path.is_file():
        print(f"ucode.hex: MISSING in {directory}")
        return 1
    try:
        image = ucode.read_image(image_path)
    except (ucode.AssemblyError, ValueError) as error:
        print(f"ucode.hex: ERROR {error}")
        return 1
    failures = 0

    # Compare the microcode image with the assembler's
    if image == ucode.reference_image():
        print("ucode.hex: OK")
    else:
        print("ucode.hex: MISMATCH with the reference programs")
        failures += 1

    cases = sorted(path for path in directory.iterdir() if path.is_dir())
    if not cases:
        print(f"no cases in {directory}")
        return 1
    for case in cases:
        verdict = check_case(case, image, revision)
        print(f"{case.name}: {verdict}", flush=True)
        if not verdict.startswith("OK"):
            failures += 1

    print(f"{len(cases)} cases checked, {failures} failed")
    return 1 if failures else 0


def print_case(case, image_path, revision):
    case = Path(case)
    image = ucode.read_image(image_path or case.parent / "ucode.hex")
    engine, meta = run_case(case, image, revision)

    for number, vertex in enumerate(engine.vertices):
        flags = (" saturated" if vertex.saturated else "") + (" last" if vertex.last else "")
        x = vertex.x - 0x10000 if vertex.x & 0x8000 else vertex.x
        y = vertex.y - 0x10000 if vertex.y & 0x8000 else vertex.y
        print(f"vertex {number:4d} draw {vertex.draw:3d}  "
              f"x {x / 16:10.4f}  y {y / 16:10.4f}  z {vertex.z:06x}  "
              f"1/w {vertex.inverse_w:06x}  "
              f"color {' '.join(f'{channel:04x}' for channel in vertex.color)}{flags}")
        for last, data in vertex.beats:
            print(f"    {format_beat(last, data)}")

    for name, value in zip(META_FIELDS, meta):
        print(f"{name}: {value}")
    return 0


def main(arguments):
    parser = argparse.ArgumentParser(prog="tnl_model.py")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", metavar="CASES_DIR")
    action.add_argument("--run", metavar="CASE_DIR")
    parser.add_argument("--ucode", metavar="HEX_FILE")
    parser.add_argument("--revision", type=int, choices=REVISIONS, default=0)
    options = parser.parse_args(arguments)
    if options.check:
        return check(options.check, options.revision)
    return print_case(options.run, options.ucode, options.revision)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
