# Morwong-TNL test cases

import math
import random
import sys
from pathlib import Path

import tnl_float as fp
import tnl_model
import ucode

DRAW_FIELDS = (0xF << 60) | (0xFF << 16) | (0xF << 8) | 1
POSITION_ENTRY = ucode.POSITION_ONLY_ENTRY
LIT_ENTRY = ucode.LIT_ENTRY
NORMAL_PROBE_ENTRY = ucode.NORMAL_PROBE_ENTRY
ZERO_SOURCE_ENTRIES = ucode.ZERO_SOURCE_ENTRIES


class Raw(int):
    pass


def encode(value):
    if isinstance(value, Raw):
        return int(value)
    return fp.from_float(float(value))


class CommandStream:
    def __init__(self, junk_seed=None):
        self.beats = []
        self.junk = random.Random(junk_seed) if junk_seed is not None else None

    def payload_word(self, value):
        word = encode(value)
        if self.junk:
            word |= self.junk.getrandbits(8) << 24
        return word

    def pair(self, low, high):
        return (self.payload_word(high) << 32) | self.payload_word(low)

    def packet(self, header, payload):
        beats = [header] + payload
        for index, data in enumerate(beats):
            self.beats.append((index == len(beats) - 1, data))

    def state(self, first_row, rows, header_bits=0):
        payload = []
        for row in rows:
            payload += [self.pair(row[0], row[1]), self.pair(row[2], row[3])]
        self.packet((tnl_model.OPCODE_STATE << 60) | header_bits | first_row, payload)

    def state_rows(self, rows):
        # Write a row map as one packet per run of consecutive rows
        ordered = sorted(rows)
        start = 0
        for index in range(1, len(ordered) + 1):
            if index == len(ordered) or ordered[index] != ordered[index - 1] + 1:
                run = ordered[start:index]
                self.state(run[0], [rows[row] for row in run])
                start = index

    def draw_header(self, entry, lights, normals, header_bits=0):
        return ((tnl_model.OPCODE_DRAW << 60) | header_bits | (entry << 16)
                | (lights << 8) | int(normals))

    def vertex_beats(self, vertices, normals):
        payload = []
        for position, normal in vertices:
            payload += [self.pair(position[0], position[1]), self.pair(position[2], position[3])]
            if normals:
                payload += [self.pair(normal[0], normal[1]), self.pair(normal[2], normal[3])]
        return payload

    def draw(self, vertices, entry=POSITION_ENTRY, lights=0, normals=False, header_bits=0):
        self.packet(self.draw_header(entry, lights, normals, header_bits),
                    self.vertex_beats(vertices, normals))

    def lit_draw(self, vertices, lights):
        self.draw(vertices, LIT_ENTRY, lights, True)

    def empty_draw(self, entry=POSITION_ENTRY, lights=0):
        self.draw([], entry, lights)

    def next_slot(self):
        # Replay opens and seals to find the delta slot of the next version
        opened = 0
        open_version = False
        header = True
        for last, data in self.beats:
            if header and data >> 60 == tnl_model.OPCODE_STATE and not open_version:
                opened += 1
                open_version = True
            elif header and data >> 60 == tnl_model.OPCODE_DRAW:
                open_version = False
            header = last
        return opened % 7 + 1


# Scene arithmetic

def multiply_matrices(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(4)) for j in range(4)] for i in range(4)]


def identity():
    return [[1.0 if i == j else 0.0 for j in range(4)] for i in range(4)]


def rotation(axis, degrees):
    c = math.cos(math.radians(degrees))
    s = math.sin(math.radians(degrees))
    i, j = {"x": (1, 2), "y": (2, 0), "z": (0, 1)}[axis]
    matrix = identity()
    matrix[i][i] = c
    matrix[i][j] = -s
    matrix[j][i] = s
    matrix[j][j] = c
    return matrix


def translation(x, y, z):
    matrix = identity()
    matrix[0][3] = x
    matrix[1][3] = y
    matrix[2][3] = z
    return matrix


def perspective(fov_degrees, aspect, near, far):
    f = 1 / math.tan(math.radians(fov_degrees) / 2)
    return [[f / aspect, 0.0, 0.0, 0.0],
            [0.0, f, 0.0, 0.0],
            [0.0, 0.0, (far + near) / (near - far), 2 * far * near / (near - far)],
            [0.0, 0.0, -1.0, 0.0]]


def normalize(vector):
    length = math.sqrt(sum(component * component for component in vector))
    return [component / length for component in vector]


def model_view(yaw, pitch, distance=6.0):
    return multiply_matrices(translation(0.0, 0.0, -distance),
                             multiply_matrices(rotation("y", yaw), rotation("x", pitch)))


PROJECTION = perspective(60.0, 4 / 3, 1.0, 20.0)


def transform_rows(view):
    clip = multiply_matrices(PROJECTION, view)
    return {row: clip[row] for row in range(4)}


def normal_rows(view):
    return {4 + row: view[row][:3] + [0.0] for row in range(3)}


def viewport_rows(scale, offset, color):
    return {7: list(scale) + [0.0], 8: list(offset) + [0.0], 9: list(color)}


SCREEN_SCALE = (320.0, -240.0, 0.5)
SCREEN_OFFSET = (320.0, 240.0, 0.5)


def light_rows(light, direction, exponent, red, green, blue, half=None):
    if half is None:
        half = normalize([direction[0], direction[1], direction[2] + 1.0])
    base = 16 + 5 * light
    return {
        base: list(direction) + [0.0],
        base + 1: list(half) + [exponent],
        base + 2: list(red) + [0.0],
        base + 3: list(green) + [0.0],
        base + 4: list(blue) + [0.0],
    }


def two_lights():
    rows = light_rows(0, normalize((0.3, 0.5, 0.8)), 16.0,
                      (0.05, 0.6, 0.35), (0.05, 0.55, 0.35), (0.04, 0.4, 0.35))
    rows.update(light_rows(1, normalize((-0.6, 0.2, 0.5)), 40.0,
                           (0.02, 0.2, 0.3), (0.03, 0.25, 0.3), (0.05, 0.45, 0.3)))
    return rows


def random_positions(rng, count, extent=1.5):
    return [([rng.uniform(-extent, extent) for _ in range(3)] + [1.0], None)
            for _ in range(count)]


def random_lit_vertices(rng, count, extent=1.5):
    vertices = []
    for _ in range(count):
        position = [rng.uniform(-extent, extent) for _ in range(3)] + [1.0]
        normal = normalize([rng.gauss(0.0, 1.0) for _ in range(3)]) + [0.0]
        vertices.append((position, normal))
    return vertices


def scene_rows(view, color):
    rows = transform_rows(view)
    rows.update(normal_rows(view))
    rows.update(viewport_rows(SCREEN_SCALE, SCREEN_OFFSET, color))
    return rows


def underflow_vertex(x_sum, x_carry, y_sum, y_carry):
    # Build a vertex whose x/w and y/w products have these exponent sums
    inverse_exponent = max(min(x_sum, y_sum) // 2, 1)
    w = fp.pack(0, 253 - inverse_exponent, 0x4000)
    inverse = fp.reciprocal(w)
    assert fp.exponent_of(inverse) == inverse_exponent
    coordinates = []
    for total, carry, sign in ((x_sum, x_carry, 0), (y_sum, y_carry, 1)):
        coordinate = fp.pack(sign, total - inverse_exponent, 0x6000 if carry else 0x2000)
        # Check the carry
        product = fp.significand_of(coordinate) * fp.significand_of(inverse)
        assert product >> 31 == carry
        coordinates.append(Raw(coordinate))
    return (coordinates + [0.0, Raw(w)], None)


# Cases

def workload():
    rng = random.Random(101)
    stream = CommandStream()
    stream.state_rows(scene_rows(model_view(30.0, 20.0), (0.15, 0.2, 0.25, 1.0)))
    stream.state_rows(two_lights())
    stream.draw(random_positions(rng, 96))
    stream.state_rows(transform_rows(model_view(75.0, -10.0)))
    stream.lit_draw(random_lit_vertices(rng, 96), 2)
    return stream


def latency():
    rng = random.Random(102)
    stream = CommandStream()
    stream.state_rows(scene_rows(model_view(30.0, 20.0), (1.0, 1.0, 1.0, 1.0)))
    stream.draw(random_positions(rng, 8))
    return stream


def small_draws():
    rng = random.Random(103)
    stream = CommandStream()
    stream.state_rows(viewport_rows(SCREEN_SCALE, SCREEN_OFFSET, (0.4, 0.6, 0.8, 1.0)))
    for draw in range(24):
        stream.state_rows(transform_rows(model_view(15.0 * draw, 5.0 * (draw % 5))))
        stream.draw(random_positions(rng, 6))
    return stream


def versions():
    rng = random.Random(104)
    stream = CommandStream()

    # Draw A on the first version
    stream.state_rows(scene_rows(model_view(30.0, 20.0), (0.1, 0.1, 0.15, 1.0)))
    stream.state_rows(two_lights())
    stream.lit_draw(random_lit_vertices(rng, 20), 2)

    # Change state before each of seven small draws, the seventh reusing the first delta slot
    changes = [
        {**transform_rows(model_view(40.0, 10.0)),
         **light_rows(0, (0.0, 0.0, 1.0), 4.0, (0.3, 0.3, 0.3), (0.2, 0.2, 0.2), (0.1, 0.1, 0.1))},
        {**transform_rows(model_view(50.0, 0.0)), 9: [0.3, 0.2, 0.1, 1.0]},
        viewport_rows((300.0, -200.0, 0.4), (330.0, 250.0, 0.55), (0.2, 0.3, 0.2, 1.0)),
        transform_rows(model_view(60.0, -15.0)),
        {**light_rows(0, normalize((0.5, 0.5, 0.5)), 8.0, (0.4, 0.1, 0.1), (0.1, 0.4, 0.1), (0.1, 0.1, 0.4)),
         **light_rows(1, normalize((-0.5, 0.5, 0.5)), 2.0, (0.2, 0.2, 0.0), (0.0, 0.2, 0.2), (0.2, 0.0, 0.2))},
        {9: [0.05, 0.1, 0.2, 1.0]},
        {**transform_rows(model_view(70.0, 25.0)),
         **light_rows(0, normalize((1.0, 0.0, 0.2)), 32.0, (0.5, 0.0, 0.0), (0.0, 0.5, 0.0), (0.0, 0.0, 0.5)),
         **light_rows(1, normalize((0.0, 1.0, 0.2)), 32.0, (0.0, 0.5, 0.0), (0.0, 0.0, 0.5), (0.5, 0.0, 0.0))},
    ]
    for index, change in enumerate(changes):
        stream.state_rows(change)
        if index == 0:
            # Read never-written rows 26 to 30 with a third light on the second version
            stream.lit_draw(random_lit_vertices(rng, 1), 3)
        elif index in (3, 6):
            stream.draw(random_positions(rng, 1))
        else:
            stream.empty_draw()

    # Share one version between two draws, then change state for a third
    stream.state_rows(scene_rows(model_view(20.0, 30.0), (0.2, 0.15, 0.1, 1.0)))
    shared = random_lit_vertices(rng, 8)
    stream.draw([(position, None) for position, _ in shared])
    stream.lit_draw(shared, 2)
    stream.state_rows({**scene_rows(model_view(-20.0, 30.0), (0.1, 0.2, 0.3, 1.0)),
                       **light_rows(0, normalize((0.2, 0.2, 1.0)), 12.0,
                                    (0.3, 0.2, 0.1), (0.3, 0.2, 0.1), (0.3, 0.2, 0.1)),
                       **light_rows(1, normalize((-0.2, -0.2, 1.0)), 6.0,
                                    (0.1, 0.2, 0.3), (0.1, 0.2, 0.3), (0.1, 0.2, 0.3))})
    stream.draw([(position, None) for position, _ in shared])

    # Put empty draws between normal ones, ten of them in a row
    stream.draw(random_positions(rng, 4))
    for _ in range(10):
        stream.empty_draw()
    stream.draw(random_positions(rng, 4))
    stream.state_rows(transform_rows(model_view(-40.0, 10.0)))
    stream.empty_draw()
    stream.state_rows({9: [0.6, 0.4, 0.2, 1.0]})
    stream.empty_draw(LIT_ENTRY, 2)

    # Open a version with a state packet that has no rows
    stream.state(0, [])
    stream.empty_draw()
    stream.draw(random_positions(rng, 4))

    # Follow a short draw at once with a long state packet
    stream.state_rows({**scene_rows(model_view(10.0, -20.0), (0.1, 0.1, 0.1, 1.0)), **two_lights()})
    stream.draw(random_positions(rng, 1))
    stream.state_rows({**scene_rows(model_view(-10.0, 20.0), (0.2, 0.1, 0.1, 1.0)),
                       **light_rows(0, normalize((0.1, 0.9, 0.4)), 20.0,
                                    (0.1, 0.3, 0.2), (0.1, 0.3, 0.2), (0.1, 0.3, 0.2)),
                       **light_rows(1, normalize((0.9, 0.1, 0.4)), 10.0,
                                    (0.05, 0.2, 0.2), (0.05, 0.2, 0.2), (0.05, 0.2, 0.2))})
    stream.lit_draw(random_lit_vertices(rng, 4), 2)
    stream.state_rows(transform_rows(model_view(0.0, 0.0)))
    stream.draw(random_positions(rng, 4))

    # Fill the ring up to slot 6, write light 2 there, then only its green terms (row 29) in slot 7
    fillers = iter(0.02 * step for step in range(1, 13))
    while stream.next_slot() != 6:
        stream.state_rows({9: [0.05, next(fillers), 0.05, 1.0]})
        stream.empty_draw()
    stream.state_rows(light_rows(2, normalize((0.2, -0.3, 0.9)), 6.0,
                                 (0.02, 0.1, 0.05), (0.35, 0.3, 0.1), (0.02, 0.1, 0.05)))
    stream.lit_draw(random_lit_vertices(rng, 2), 3)
    stream.state_rows({29: [0.02, 0.05, 0.05, 0.0]})
    stream.lit_draw(random_lit_vertices(rng, 2), 3)

    # Reopen slot 6 without row 29, so that its stale row 29 must not be read
    while stream.next_slot() != 6:
        stream.state_rows({9: [0.05, next(fillers), 0.05, 1.0]})
        stream.empty_draw()
    stream.state_rows({28: [0.03, 0.12, 0.06, 0.0], 30: [0.03, 0.08, 0.12, 0.0]})
    stream.lit_draw(random_lit_vertices(rng, 4), 3)

    # Read row 29 again on the next version, from the base once slot 6 merges
    stream.state_rows({9: [0.1, 0.05, 0.1, 1.0]})
    stream.lit_draw(random_lit_vertices(rng, 4), 3)
    return stream


def ring():
    rng = random.Random(110)
    stream = CommandStream()

    # Bring the slot ring to slot 4, the earlier versions merged after one vertex each
    for draw in range(3):
        stream.state_rows(scene_rows(model_view(25.0 * draw, 10.0), (0.2 * draw, 0.3, 0.4, 1.0)))
        stream.draw(random_positions(rng, 1))

    # Hold the base in use with a long eight-light draw on the version in slot 4
    rows = scene_rows(model_view(40.0, -15.0), (0.9, 0.8, 0.7, 1.0))
    for light in range(8):
        rows.update(light_rows(light, normalize((0.1 * light - 0.4, 0.3, 0.8)), 2.0 + light,
                               (0.01, 0.03, 0.02), (0.02, 0.02, 0.02), (0.03, 0.01, 0.02)))
    stream.state_rows(rows)
    stream.lit_draw(random_lit_vertices(rng, 24), 8)

    # Open all seven delta slots, 5 to 7 and then 1 to 4, so that slot 5 holds
    # an older version than slot 4; every version writes the draw color
    changes = [
        (viewport_rows((300.0, -220.0, 0.4), (310.0, 230.0, 0.45), (0.5, 0.1, 0.1, 1.0)), 0),
        ({9: [0.1, 0.5, 0.1, 1.0]}, 2),
        ({8: [330.0, 250.0, 0.55, 0.0], 9: [0.1, 0.1, 0.5, 1.0]}, 0),
        ({9: [0.4, 0.4, 0.1, 1.0]}, 0),
        ({7: [280.0, -260.0, 0.35, 0.0], 9: [0.1, 0.4, 0.4, 1.0]}, 2),
        ({9: [0.4, 0.1, 0.4, 1.0]}, 0),
        ({9: [0.6, 0.6, 0.6, 1.0]}, 2),
    ]
    for change, count in changes:
        stream.state_rows(change)
        if count:
            stream.draw(random_positions(rng, count))
        else:
            stream.empty_draw()

    # Hold the next base with an eight-light draw
    rows = scene_rows(model_view(-30.0, 25.0), (0.3, 0.2, 0.1, 1.0))
    for light in range(8):
        rows.update(light_rows(light, normalize((0.3 - 0.1 * light, 0.4, 0.7)), 6.0 + light,
                               (0.02, 0.05, 0.03), (0.03, 0.04, 0.03), (0.02, 0.06, 0.03)))
    stream.state_rows(rows)
    stream.lit_draw(random_lit_vertices(rng, 4), 8)

    # Write the draw color and the terms of lights 0 and 1 on the version after
    # it. Seven rows make its merge end while the draw's second vertex holds
    # its red-term read for the specular result.
    rows = {9: [0.2, 0.3, 0.1, 1.0]}
    rows.update({row: [0.1, 0.3, 0.2, 0.0] for row in (18, 19, 20)})
    rows.update({row: [0.05, 0.2, 0.4, 0.0] for row in (23, 24, 25)})
    stream.state_rows(rows)
    stream.lit_draw(random_lit_vertices(rng, 8), 2)

    # Fill the other six delta slots with empty draws
    for index in range(6):
        stream.state_rows({9: [0.1 * index, 0.2, 0.3, 1.0]})
        stream.empty_draw()

    # Wait for a free slot, which is the merged one, and reopen it with other
    # red terms that a stale slot pick would read
    stream.state_rows({18: [0.3, 0.0, 0.6, 0.0], 23: [0.25, 0.1, 0.0, 0.0]})
    stream.lit_draw(random_lit_vertices(rng, 1), 2)

    # Open one more version first, since the next one would carry the same
    # number modulo eight as the last vertex of the context that picks it up
    stream.state_rows({9: [0.5, 0.5, 0.5, 1.0]})
    stream.empty_draw()

    # Follow a matrix change at once with a position-only vertex
    stream.state_rows(transform_rows(model_view(-50.0, 5.0)))
    stream.draw(random_positions(rng, 2))
    return stream


def viewport():
    rng = random.Random(105)
    stream = CommandStream()
    vertices = random_positions(rng, 8)
    stream.state_rows(scene_rows(model_view(30.0, 20.0), (0.25, 0.5, 0.75, 1.0)))
    stream.draw(vertices)
    stream.state_rows(viewport_rows((200.0, 150.0, 0.25), (400.0, 300.0, 0.25), (1.0, 1.0, 1.0, 1.0)))
    stream.draw(vertices)
    return stream


def lights():
    stream = CommandStream()
    rows = scene_rows(identity(), (0.1, 0.1, 0.1, 1.0))
    rows.update({2: [0.0, 0.0, 0.5, 0.25], 3: [0.0, 0.0, 0.0, 1.0]})
    stream.state_rows(rows)
    normals = [(0.0, 0.0, 1.0), (0.6, 0.8, 0.0), (0.0, 0.0, -1.0), (-0.6, -0.8, 0.0),
               (0.0, 0.0, 1.5), (0.2, 0.3, 0.93), (0.96, 0.0, 0.28), (0.0, 0.02, 0.9998)]
    vertices = [([0.1 * index - 0.4, 0.3 - 0.08 * index, 0.2, 1.0], list(normal) + [0.0])
                for index, normal in enumerate(normals)]

    # Saturate the red accumulator with eight lights of 2.06 each
    rows = {}
    for light in range(8):
        rows.update(light_rows(light, (0.0, 0.0, 1.0), 8.0, (2.06, 0.0, 0.0),
                               (0.01 * (light + 1), 0.05, 0.0), (0.0, 0.02, 0.03)))
    stream.state_rows(rows)
    stream.lit_draw(vertices[:4], 8)

    # Cover specular exponents, a perpendicular light and back-facing normals
    setups = [
        ((0.0, 0.0, 1.0), (0.0, 0.0, 1.0), 8.0),
        ((0.8, -0.6, 0.0), (0.3, 0.3, 0.9), 0.5),
        ((0.0, 0.6, 0.8), (0.0, 0.0, 0.5), 1.0),
        ((0.5, 0.5, 0.707), (0.3, 0.3, 0.906), 5.0),
        ((-0.3, 0.2, 0.93), (0.0, 0.0, 1.25), 64.0),
        ((0.1, 0.1, 0.99), (0.1, 0.2, 0.97), 255.9375),
        ((0.0, -1.0, 0.0), (0.2, -0.5, 0.84), 300.0),
        ((0.577, 0.577, 0.577), (0.3, 0.3, 0.9), 0.0),
    ]
    rows = {}
    for light, (direction, half, exponent) in enumerate(setups):
        rows.update(light_rows(light, direction, exponent, (0.0, 0.05, 0.12),
                               (0.01, 0.05, 0.1), (0.0, 0.03, 0.08), half))
    stream.state_rows(rows)
    stream.lit_draw(vertices, 8)

    # Run the lit program with no lights
    stream.lit_draw(vertices[:3], 0)

    # Use three lights with exponents near zero
    rows = {}
    for light, exponent in enumerate((-2.0, 0.05, 0.0625)):
        rows.update(light_rows(light, normalize((0.2 * light, 0.3, 0.9)), exponent,
                               (0.1, 0.2, 0.3), (0.2, 0.1, 0.3), (0.3, 0.2, 0.1)))
    stream.state_rows(rows)
    stream.lit_draw(vertices[:4], 3)

    # Cancel each diffuse term down to the last fraction bit of the eye normal.
    # Light 0 gives d = ez - ex and light 1 gives d = ez - ey; a diffuse weight
    # of 4096 lifts one unit in the last place to 0.125 of a color channel.
    unit = 2.0 ** -15
    rows = {9: [0.1, 0.1, 0.1, 1.0]}
    rows.update(light_rows(0, (-1.0, 0.0, 1.0), 8.0, (0.0, 4096.0, 0.0),
                           (0.0, 0.0, 0.0), (0.0, 0.0, 0.0), (0.0, 0.0, 0.0)))
    rows.update(light_rows(1, (0.0, -1.0, 1.0), 8.0, (0.0, 0.0, 0.0),
                           (0.0, 4096.0, 0.0), (0.0, 0.0, 0.0), (0.0, 0.0, 0.0)))
    stream.state_rows(rows)
    normals = [(1.0 + unit, 1.0 + unit, 1.0 + 3 * unit), (1.0, 1.0 + 2 * unit, 1.0 + unit),
               (1.0 + 2 * unit, 1.0, 1.0 + 3 * unit), (1.0 + unit, 1.0 + 3 * unit, 1.0 + 3 * unit)]
    stream.lit_draw([([0.1 * index, 0.05 * index, 0.2, 1.0], list(normal) + [0.0])
                     for index, normal in enumerate(normals + normals)], 2)
    return stream


def schedule():
    rng = random.Random(111)
    stream = CommandStream()
    stream.state_rows({**scene_rows(model_view(35.0, 15.0), (0.2, 0.25, 0.3, 1.0)), **two_lights()})

    # Follow each lit draw at once with a position-only draw
    for lights in (1, 2, 0):
        for count in (1, 2, 3):
            stream.lit_draw(random_lit_vertices(rng, count), lights)
            stream.draw(random_positions(rng, 2))
    return stream


def protocol():
    rng = random.Random(106)
    stream = CommandStream(junk_seed=206)
    rows = scene_rows(model_view(30.0, 20.0), (0.2, 0.3, 0.4, 1.0))
    for light in range(8):
        rows.update(light_rows(light, normalize((0.1 * light - 0.3, 0.4, 0.8)), 4.0 + light,
                               (0.02, 0.08, 0.05), (0.03, 0.07, 0.05), (0.01, 0.09, 0.05)))

    # Set unused header bits, which must be ignored
    stream.state(0, [rows[row] for row in range(10)], header_bits=0x0ABCDEF012345640)
    stream.state(16, [rows[row] for row in range(16, 56)])
    stream.draw(random_positions(rng, 3), header_bits=0x0123456789ABCDEF & ~DRAW_FIELDS)

    # Discard reserved packets, including payloads that look like headers
    stream.packet(0x0 << 60, [0x1000000000000000, 0x2000000000000001, 0x1000000000000003])
    stream.packet(0xF << 60 | 0x10, [])
    stream.packet(0x3 << 60, [0x2000000000000000])
    stream.draw(random_positions(rng, 3))

    # Run eight lights for a light count of twelve
    stream.draw(random_lit_vertices(rng, 3), LIT_ENTRY, 12, True)

    # End a state packet inside row 2
    view = model_view(45.0, 15.0)
    clip = multiply_matrices(PROJECTION, view)
    payload = [stream.pair(*clip[0][:2]), stream.pair(*clip[0][2:]),
               stream.pair(*clip[1][:2]), stream.pair(*clip[1][2:]),
               stream.pair(*clip[2][:2])]
    stream.packet(tnl_model.OPCODE_STATE << 60, payload)
    stream.draw(random_positions(rng, 3))

    # Run a state packet past row 63, with rows that would show if written to rows 0 and 1
    stream.state(62, [[5.0, 5.0, 5.0, 5.0]] * 4)
    stream.draw(random_positions(rng, 3))
    stream.packet(tnl_model.OPCODE_STATE << 60 | 63,
                  [stream.pair(6.0, 6.0), stream.pair(6.0, 6.0), stream.pair(7.0, 7.0)])
    stream.draw(random_positions(rng, 3))

    # End draws inside a vertex
    positions = random_positions(rng, 3)
    stream.packet(stream.draw_header(POSITION_ENTRY, 0, False),
                  stream.vertex_beats(positions, False)[:5])
    lit = random_lit_vertices(rng, 3)
    stream.packet(stream.draw_header(LIT_ENTRY, 2, True),
                  stream.vertex_beats(lit, True)[:11])
    stream.packet(stream.draw_header(LIT_ENTRY, 2, True),
                  stream.vertex_beats(lit, True)[:9])

    # Check that normal traffic follows
    stream.lit_draw(random_lit_vertices(rng, 2), 2)
    stream.draw(random_positions(rng, 3))
    return stream


def arith():
    stream = CommandStream(junk_seed=207)
    stream.state_rows({**{row: identity()[row] for row in range(4)},
                       **viewport_rows((100.0, 100.0, 0.25), (200.0, 150.0, 0.5), (0.5, 0.5, 0.5, 1.0))})

    # Pass corner values through an identity transform
    tiny = Raw(0x008000)
    largest = Raw(fp.LARGEST)
    stream.draw([
        ([1.0, 1.0, 0.5, 0.0], None),
        ([0.0, 0.0, 0.0, Raw(0x800000)], None),
        ([1.0, -1.0, 0.5, -2.0], None),
        ([3.0, 2.0, -0.5, -1.0], None),
        ([1e30, -1e30, 1e30, 1.0], None),
        ([Raw(0x7F8000), Raw(0xFF8000), 1.0, 1.0], None),
        ([largest, 0.5, 0.5, 1.0], None),
        ([tiny, Raw(0x80ABCD), 2.0 ** -120, 1.0], None),
        ([1.0, 1.0, 1.0, Raw(0x7F8000)], None),
        ([1.0, 1.0, 1.0, Raw(0x7E8000)], None),
        ([1.0, 1.0, 0.5, Raw(0x7E0000)], None),
        ([1e-3, 1e-3, 1e-3, tiny], None),
        ([1.0, -1.0, 0.999, 1.0], None),
        ([2.0, 2.0, 2.0, 1.0], None),
        ([4.0, -4.0, 3.0, 1.0], None),
        ([0.5, 0.25, 2.0 ** -30, Raw(0x001234)], None),
    ])

    # Cancel, overflow and renormalize in the adder
    stream.state_rows({0: [1.0, -1.0, 0.0, 0.0], 1: [1.0, 1.0, 1.0, 0.0],
                       2: [0.5, 0.0, 0.0, 0.25], 3: [0.0, 0.0, 0.0, 1.0],
                       7: [1.0, 1.0, 0.5, 0.0], 8: [0.0, 0.0, 0.0, 0.0]})
    stream.draw([
        ([5.0, 5.0, 1.0, 1.0], None),
        ([largest, largest, 0.0, 1.0], None),
        ([1.0, 1.0 + 2.0 ** -15, 0.0, 1.0], None),
        ([1.0, -(1.0 - 2.0 ** -16), 0.0, 1.0], None),
        ([2.0 ** 100, -(2.0 ** 100), Raw(0xFF8000), 1.0], None),
        ([-3.0, 1.5, -2.0, 4.0], None),
        ([2048.0, 0.0, 0.0, 1.0], None),
        ([-2048.0, 0.0, 0.0, 0.5], None),
    ])

    # Hit the fixed-point limits exactly through the viewport offset
    limits = [
        ((2047.9375, -2047.9375, 1.0), (1.0, 1.0, 1.0, 1.0)),
        ((2048.0, -2048.0, 1.0 - 2.0 ** -24), (1.0 + 2.0 ** -15, 1.0 + 2.0 ** -13, 1.0, 1.0)),
        ((2047.875, -0.0625, 2.0 ** -24), (1.0 + 2.0 ** -12, 0.5, 0.5, 1.0)),
        ((0.0625, -4096.5, 2.0 ** -25), (0.5, 0.5, 0.5, 1.0 + 2.0 ** -12)),
        ((-0.03125, 0.03125, -0.5), (16.0, 15.99, -1.0, 2.0 ** -12)),
    ]
    for offset, color in limits:
        stream.state_rows(viewport_rows((0.0, 0.0, 0.0), offset, color))
        stream.draw([([1.0, 2.0, 0.5, 1.0], None), ([-3.0, 0.0, 0.25, 2.0], None)])

    # Bring a lit color to exactly 1.0 on two channels and just above on the third
    stream.state_rows({**{row: identity()[row] for row in range(4)}, **normal_rows(identity()),
                       **viewport_rows((100.0, 100.0, 0.25), (200.0, 150.0, 0.5), (0.75, 0.75, 0.75, 1.0)),
                       **light_rows(0, (0.0, 0.0, 1.0), 1.0, (0.25, 0.0, 0.0), (0.25, 0.0, 0.0),
                                    (0.25 + 2.0 ** -12, 0.0, 0.0))})
    stream.lit_draw([([0.5, 0.5, 0.5, 1.0], [0.0, 0.0, 1.0, 0.0])], 1)

    # Divide by w at exponent sums around the flush, with and without a carry
    # A product that fails to flush wraps to a large exponent, which the scale
    # of 2^126 saturates, and a product of exponent 1 lands between 1 and 2.
    stream.state_rows(viewport_rows((2.0 ** 126, 2.0 ** 126, 0.0), (0.0, 0.0, 0.5), (0.5, 0.5, 0.5, 1.0)))
    stream.draw([
        underflow_vertex(127, True, 128, False),
        underflow_vertex(125, True, 126, False),
        underflow_vertex(123, True, 100, False),
        underflow_vertex(119, True, 64, False),
        underflow_vertex(111, True, 2, False),
        underflow_vertex(95, True, 63, True),
        underflow_vertex(2, True, 129, False),
    ])
    return stream


def color_limit():
    rng = random.Random(109)
    stream = CommandStream()
    stream.state_rows(scene_rows(model_view(30.0, 20.0), (1.0, 1.0, 1.0, 1.0)))
    stream.draw(random_positions(rng, 4))

    # Truncate channels just above 1.0 to exactly 1.0
    stream.state_rows({9: [1.0 + 2.0 ** -15, 1.0 + 2.0 ** -14, 1.0 + 2.0 ** -13, 1.0]})
    stream.draw(random_positions(rng, 4))

    # Light a base color up to exactly 1.0 on every channel
    rows = {9: [0.75, 0.5, 0.25, 1.0]}
    rows.update(light_rows(0, (0.0, 0.0, 1.0), 8.0, (0.25, 0.0, 0.0), (0.5, 0.0, 0.0), (0.75, 0.0, 0.0)))
    rows.update(light_rows(1, (0.0, 1.0, 0.0), 8.0, (0.0, 0.0, 0.0), (0.0, 0.0, 0.0), (0.0, 0.0, 0.0)))
    stream.state_rows(rows)
    stream.lit_draw(random_lit_vertices(rng, 4), 2)
    return stream


def diffuse_sign():
    stream = CommandStream()
    tiny = Raw(0x008000)
    stream.state_rows({**{row: identity()[row] for row in range(4)}, **normal_rows(identity()),
                       **viewport_rows((100.0, 100.0, 0.25), (200.0, 150.0, 0.5), (0.1, 0.1, 0.1, 1.0))})

    # The probe light gives d = (nx - ny) + 2^-126 * nz and N.H = nx, so its
    # specular term is non-zero whatever the sign of d. The steady light has d
    # and N.H positive on every vertex.
    probe = ((1.0, -1.0, tiny), (1.0, 0.0, 0.0), 2.0,
             (0.05, 0.5, 0.25), (0.0, 0.25, 0.375), (0.0, 0.125, 0.5))
    steady = ((0.5, 0.5, 0.0), (0.0, 1.0, 0.0), 4.0,
              (0.0, 0.125, 0.0625), (0.0, 0.0625, 0.125), (0.02, 0.0, 0.0625))

    # Put d exactly at zero, at the smallest F24 steps on either side of it, at
    # a product that flushes to zero and at the last bit of a cancellation
    below_one = 1.0 - 2.0 ** -16
    normals = [
        (0.75, 0.75, 0.0),
        (0.75, 0.75, 1.0),
        (0.75, 0.75, -1.0),
        (0.75, 0.75, 0.5),
        (1.0, below_one, 0.0),
        (below_one, 1.0, 0.0),
        (1.0, 1.0 + 2.0 ** -15, 1.0),
        (0.5, 0.25, 0.0),
    ]
    vertices = [([0.1 * index, 0.05 * index, 0.2, 1.0], list(normal) + [0.0])
                for index, normal in enumerate(normals)]

    # Run the probe as the first light, then as the second
    for order in ((probe, steady), (steady, probe)):
        rows = {}
        for light, (direction, half, exponent, red, green, blue) in enumerate(order):
            rows.update(light_rows(light, direction, exponent, red, green, blue, half))
        stream.state_rows(rows)
        stream.lit_draw(vertices, 2)

    # Run the probe alone, with the vertices in reverse order, then with
    # specular products from 1.0 to above 4.0, whose exponents set every bit
    direction, half, exponent = probe[:3]
    for colors, order in ((probe[3:], vertices[::-1]),
                          (((0.05, 0.5, 2.0), (0.0, 0.25, 3.0), (0.0, 0.125, 7.5)), vertices)):
        stream.state_rows(light_rows(0, direction, exponent, *colors, half))
        stream.lit_draw(order, 1)
    return stream


def color_flag():
    rng = random.Random(112)
    stream = CommandStream()
    above = 1.0 + 2.0 ** -12
    stream.state_rows({**scene_rows(model_view(30.0, 20.0), (1.0, 1.0, 1.0, 1.0)), **normal_rows(identity())})
    stream.draw(random_positions(rng, 2))

    # Truncate channels just above 1.0 to exactly 1.0
    stream.state_rows({9: [1.0 + 2.0 ** -15, 1.0 + 2.0 ** -14, 1.0 + 2.0 ** -13, 1.0 + 2.0 ** -13]})
    stream.draw(random_positions(rng, 2))

    # Put each channel alone one step above 1.0, red in a long draw
    for channel, count in ((0, 24), (1, 2), (2, 2), (3, 2)):
        color = [1.0, 1.0, 1.0, 1.0]
        color[channel] = above
        stream.state_rows({9: color})
        stream.draw(random_positions(rng, count))

    # Light a base color to exactly 1.0, then one step above on blue
    facing = [([0.1, 0.2, 0.3, 1.0], [0.0, 0.0, 1.0, 0.0]), ([-0.2, 0.1, 0.4, 1.0], [0.0, 0.0, 1.0, 0.0])]
    for blue in (0.25, 0.25 + 2.0 ** -12):
        rows = {9: [0.75, 0.5, 0.75, 1.0]}
        rows.update(light_rows(0, (0.0, 0.0, 1.0), 8.0, (0.25, 0.0, 0.0), (0.5, 0.0, 0.0),
                               (blue, 0.0, 0.0), (0.0, 0.0, 1.0)))
        stream.state_rows(rows)
        stream.lit_draw(facing, 1)

    # Let one vertex of six go above 1.0 through its diffuse term, last and then first
    tilted = [([0.05 * index, 0.1, 0.3, 1.0], [0.6, 0.0, 0.8, 0.0]) for index in range(5)]
    square = ([0.3, 0.1, 0.3, 1.0], [0.0, 0.0, 1.0, 0.0])
    rows = {9: [0.75, 0.5, 0.5, 1.0]}
    rows.update(light_rows(0, (0.0, 0.0, 1.0), 8.0, (0.0, 0.25 + 2.0 ** -12, 0.0), (0.0, 0.0, 0.0),
                           (0.0, 0.0, 0.0), (0.0, 0.0, -1.0)))
    stream.state_rows(rows)
    stream.lit_draw(tilted + [square], 1)
    stream.lit_draw([square] + tilted, 1)

    # Go above 1.0 only through the specular term of a light behind the surface
    rows = {9: [0.75, 0.75, 0.75, 1.0]}
    rows.update(light_rows(0, (0.0, 0.0, -1.0), 1.0, (0.0, 0.5, 0.5), (0.0, 0.0, 0.0),
                           (0.0, 0.0, 0.0), (0.0, 0.0, 1.0)))
    stream.state_rows(rows)
    stream.lit_draw(facing, 1)

    # Saturate red, then end on a color below 1.0
    stream.state_rows({9: [16.0, 0.5, -0.5, 1.0]})
    stream.draw(random_positions(rng, 2))
    stream.state_rows({9: [0.5, 0.5, 0.5, 0.5]})
    stream.draw(random_positions(rng, 3))
    return stream


def zero_sources():
    rng = random.Random(113)
    stream = CommandStream()
    rows = {**scene_rows(model_view(30.0, 20.0), (0.1, 0.1, 0.1, 0.5)), **two_lights()}
    rows[5] = [0.5, 0.25, 0.125, 0.0625]
    stream.state_rows(rows)

    # Leave eye normals, light terms and normal words behind in both contexts
    # and every vertex register set
    stream.lit_draw(random_lit_vertices(rng, 3), 2)

    # Dot row 5 with each reserved source into red, without and with normals
    ones = [1.0, 1.0, 1.0, 1.0]
    entries = [ZERO_SOURCE_ENTRIES[source] for source in sorted(ZERO_SOURCE_ENTRIES)]
    for entry in entries:
        stream.draw([(ones, None)], entry)
        stream.draw([(ones, ones)], entry, normals=True)

    # Repeat in draws of three vertices, so that every register set and
    # context takes a reserved source right after a lit vertex
    for entry in entries:
        stream.lit_draw(random_lit_vertices(rng, 2), 2)
        stream.draw(random_positions(rng, 3), entry)
        stream.draw(random_lit_vertices(rng, 3), entry, normals=True)
    return stream


def no_normals():
    rng = random.Random(114)
    stream = CommandStream()
    view = model_view(30.0, 20.0)
    rows = scene_rows(view, (0.2, 0.3, 0.4, 1.0))
    rows[2] = [0.25, 0.25, 0.25, 0.25]
    stream.state_rows(rows)

    # Take clip z from the normal words, in six one-vertex draws of which the
    # first and the fourth carry normals
    ones = [1.0, 1.0, 1.0, 1.0]
    halves = [0.5, 0.5, 0.5, 0.5]
    for index in range(6):
        if index in (0, 3):
            stream.draw([(ones, halves)], NORMAL_PROBE_ENTRY, normals=True)
        else:
            stream.draw([(ones, None)], NORMAL_PROBE_ENTRY)

    # Fill every register set with normals, then send draws without them
    stream.draw(random_lit_vertices(rng, 3), NORMAL_PROBE_ENTRY, normals=True)
    stream.draw(random_positions(rng, 3), NORMAL_PROBE_ENTRY)
    stream.draw(random_lit_vertices(rng, 2), NORMAL_PROBE_ENTRY, normals=True)
    stream.draw(random_positions(rng, 4), NORMAL_PROBE_ENTRY)

    # Run the lit program with lights where the draw has no normals, after
    # lit vertices whose normals face light 0, so that a stale normal would
    # add its diffuse term
    lights = two_lights()
    stream.state_rows({**transform_rows(view), **normal_rows(identity()), **lights})
    facing = lights[16][:3] + [0.0]
    stream.lit_draw([(position, facing) for position, _ in random_positions(rng, 3)], 2)
    stream.draw(random_positions(rng, 4), LIT_ENTRY, 2)
    stream.lit_draw([(position, facing) for position, _ in random_positions(rng, 1)], 2)
    stream.draw(random_positions(rng, 2), LIT_ENTRY, 2)
    stream.draw(random_positions(rng, 2), LIT_ENTRY, 0)
    return stream


def stalls():
    rng = random.Random(115)
    stream = CommandStream()
    stream.state_rows(scene_rows(model_view(30.0, 20.0), (0.3, 0.5, 0.7, 1.0)))
    stream.draw(random_positions(rng, 160))
    return stream


def full_state(index):
    # Fill every row of a version, spare rows included, with values set by index
    rows = scene_rows(model_view(7.0 * index, 3.0 * (index % 7) - 9.0),
                      (0.1 + 0.01 * (index % 40), 0.3, 0.2 + 0.005 * (index % 50), 1.0))
    for light in range(8):
        rows.update(light_rows(light, normalize((0.1 * light - 0.4, 0.3 + 0.01 * (index % 20), 0.8)),
                               4.0 + light + index % 3, (0.02, 0.1 + 0.002 * index, 0.2),
                               (0.03, 0.15, 0.1), (0.01, 0.2 - 0.001 * index, 0.15)))
    for row in list(range(10, 16)) + list(range(56, 64)):
        rows[row] = [0.001 * (index + 1) * (row + 1), -0.5, 2.0 + index, 0.25 * row]
    return rows


def merges():
    rng = random.Random(116)
    stream = CommandStream()
    stream.state_rows(full_state(0))
    stream.empty_draw()

    # Open a version for a position-only vertex in each round, six more
    # sealed by empty draws, and a seventh that a lit draw reads
    for index in range(12):
        first = full_state(8 * index + 1)
        stream.state(8, [first[row] for row in range(8, 64)])
        stream.draw(random_positions(rng, 1))
        for packet in range(2, 9):
            rows = full_state(8 * index + packet)
            stream.state(0, [rows[row] for row in range(64)])
            if packet < 8:
                stream.empty_draw()
        stream.lit_draw(random_lit_vertices(rng, 3), 2)

    # Write one row a version, with two empty draws after each
    for group in range(40):
        if group % 3 == 0:
            row, values = 9, [0.05 + 0.02 * group, 0.4, 0.6 - 0.01 * group, 1.0]
        elif group % 3 == 1:
            row, values = 8, [300.0 + group, 250.0 - group, 0.5 + 0.005 * group, 0.0]
        else:
            row, values = 7, [320.0 - group, -240.0 + group, 0.5, 0.0]
        stream.state(row, [values])
        stream.empty_draw()
        stream.empty_draw()
    stream.draw(random_positions(rng, 4))
    return stream


def merge_rate():
    rng = random.Random(117)
    stream = CommandStream()

    # Hold the base with a position-only vertex on a 56-row version
    first = full_state(97)
    stream.state(0, [first[row] for row in range(56)])
    stream.draw(random_positions(rng, 1))

    # Fill the seven delta slots with 64-row versions, each sealed by an empty
    # draw. The light terms are scaled down so that eight lights stay below 1.0.
    for index in range(98, 105):
        rows = full_state(index)
        for row in range(18, 56):
            if (row - 16) % 5 >= 2:
                rows[row] = [0.125 * value for value in rows[row]]
        stream.state(0, [rows[row] for row in range(64)])
        stream.empty_draw()

    # Read the merged rows with eight lights, the normals turned toward the
    # lights through the last version's normal rows, then without lights
    lit = []
    for position, _ in random_positions(rng, 8):
        eye = normalize([rng.uniform(-0.5, 0.3), rng.uniform(0.0, 0.6), 0.8])
        normal = [sum(rows[4 + r][c] * eye[r] for r in range(3)) for c in range(3)]
        lit.append((position, normal + [0.0]))
    stream.lit_draw(lit, 8)
    stream.draw(random_positions(rng, 4))
    return stream


CASES = {
    "workload": workload,
    "latency": latency,
    "small_draws": small_draws,
    "versions": versions,
    "ring": ring,
    "viewport": viewport,
    "lights": lights,
    "schedule": schedule,
    "protocol": protocol,
    "arith": arith,
    "color_limit": color_limit,
    "diffuse_sign": diffuse_sign,
    "color_flag": color_flag,
    "zero_sources": zero_sources,
    "no_normals": no_normals,
    "stalls": stalls,
    "merges": merges,
    "merge_rate": merge_rate,
}

CASE_HEADER = "// Generated by model/gen_cases.py from the reference model; regenerate, do not edit\n"
REVISION_HEADER = ("// Generated by model/gen_cases.py from the reference model at revision {revision},"
                   " where it differs from revision 0; regenerate, do not edit\n")


def write_expected(case, engine, meta):
    # Write revision 0's files, and another revision's only where they differ
    base = tnl_model.expected_text(engine[0], meta[0])
    written = []
    for name, text in base.items():
        (case / f"{name}.hex").write_text(CASE_HEADER + text)
    for revision in tnl_model.REVISIONS[1:]:
        for name, text in tnl_model.expected_text(engine[revision], meta[revision]).items():
            path = case / f"{name}.r{revision}.hex"
            if text == base[name]:
                path.unlink(missing_ok=True)
            else:
                path.write_text(REVISION_HEADER.format(revision=revision) + text)
                written.append(path.name)
    return written


def main(arguments):
    directory = Path(arguments[0]) if arguments else Path(__file__).resolve().parent.parent / "tests" / "cases"
    directory.mkdir(parents=True, exist_ok=True)
    image_path = ucode.write_image(directory)
    print(f"wrote {image_path}")
    image = ucode.reference_image()

    total_commands = 0
    total_outputs = 0
    for name, build in CASES.items():
        stream = build()
        engine = {revision: tnl_model.Engine(image, revision).run(stream.beats)
                  for revision in tnl_model.REVISIONS}
        meta = {revision: engine[revision].meta(len(stream.beats)) for revision in engine}

        # Write the case files
        case = directory / name
        case.mkdir(exist_ok=True)
        (case / "cmd.hex").write_text(CASE_HEADER + tnl_model.format_beats(stream.beats))
        own = write_expected(case, engine, meta)

        total_commands += meta[0][0]
        total_outputs += meta[0][1]
        print(f"{name}: {meta[0][0]} command beats, {meta[0][1]} vertex beats, {meta[0][4]} vertices, "
              f"protocol error {meta[0][2]}, color saturation {meta[0][3]}"
              f"{', revision files ' + ' '.join(own) if own else ''}", flush=True)

    print(f"{len(CASES)} cases, {total_commands} command beats, {total_outputs} vertex beats")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
