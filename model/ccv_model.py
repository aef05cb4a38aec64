#!/usr/bin/env python3
"""Reference model of the Hillock-CCV block at its ports."""

import struct

MASK32 = 0xFFFFFFFF

# Configuration packet types
VIEWPORT = 0
SCISSOR = 1
CULL_MODE = 2
SAMPLE_PATTERN = 3
RESTART_INDEX = 4
TOPOLOGY = 5

LIST = 0
STRIP = 1
FAN = 2

# Flag bits on tri_flags
NEEDS_CLIP = 1
FRONT_FACING = 2
SCISSOR_PARTIAL = 4
SMALL = 8


# Single precision helpers

def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits & MASK32))[0]


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# Vertex fetch partner: what the bench returns for an index

TABLE_SIZE = 4096


def fetch(table, index):
    """Position and handle for an index. Indices share the table entry of
    their low 12 bits, and bits 31:12 are folded into the handle, so that a
    tag compare on fewer than 32 bits shows up as a wrong handle."""
    position, handle = table.get(index & (TABLE_SIZE - 1), (0, 0))
    handle ^= ((index >> 12) ^ (index >> 28)) & 0xFFFF
    return position, handle


# Configuration state

class Config:
    def __init__(self):
        self.scale_x = 1 << 8
        self.scale_y = 1 << 8
        self.offset_x = 0
        self.offset_y = 0
        self.scissor_enable = False
        self.scissor = (0, 0, 0, 0)
        self.cull_back = False
        self.cull_front = False
        self.clockwise_front = False
        self.zero_area_cull = True
        self.small_cull = False
        self.discard = False
        self.samples = [(128, 128)]
        self.restart_enable = False
        self.restart_value = 0
        self.topology = LIST

    def apply(self, data):
        kind = (data >> 124) & 0xF
        field = lambda low, width: (data >> low) & ((1 << width) - 1)
        if kind == VIEWPORT:
            self.scale_x = signed(field(0, 24), 24)
            self.scale_y = signed(field(24, 24), 24)
            self.offset_x = signed(field(48, 24), 24)
            self.offset_y = signed(field(72, 24), 24)
        elif kind == SCISSOR:
            self.scissor = tuple(signed(field(16 * k, 16), 16) for k in range(4))
            self.scissor_enable = bool(field(64, 1))
        elif kind == CULL_MODE:
            self.cull_back = bool(field(0, 1))
            self.cull_front = bool(field(1, 1))
            self.clockwise_front = bool(field(2, 1))
            self.zero_area_cull = bool(field(3, 1))
            self.small_cull = bool(field(4, 1))
            self.discard = bool(field(5, 1))
        elif kind == SAMPLE_PATTERN:
            count = field(64, 2) + 1
            self.samples = [(field(16 * s, 8), field(16 * s + 8, 8)) for s in range(count)]
        elif kind == RESTART_INDEX:
            self.restart_value = field(0, 32)
            self.restart_enable = bool(field(32, 1))
        elif kind == TOPOLOGY:
            topology = field(0, 2)
            self.topology = LIST if topology == 3 else topology
        return kind


# Vertex mapping

class Operand:
    """A clip word classified as zero, normal, infinity or NaN."""

    def __init__(self, bits):
        self.bits = bits
        self.sign = bits >> 31
        self.exponent = (bits >> 23) & 0xFF
        self.fraction = bits & 0x7FFFFF
        self.zero = self.exponent == 0
        self.infinity = self.exponent == 0xFF and self.fraction == 0
        self.nan = self.exponent == 0xFF and self.fraction != 0
        self.significand = 0 if self.zero or self.exponent == 0xFF else (1 << 23) | self.fraction

    def value(self):
        if self.nan:
            return float("nan")
        if self.infinity:
            return float("-inf") if self.sign else float("inf")
        magnitude = self.significand * 2.0 ** (self.exponent - 150)
        return -magnitude if self.sign else magnitude


def times_four(w):
    """4w formed by adding 2 to the exponent, in single precision."""
    if w.zero or w.exponent == 0xFF:
        return w.value()
    if w.exponent >= 253:
        return float("-inf") if w.sign else float("inf")
    return 4.0 * w.value()


def reciprocal(w):
    """Significand S and exponent Er of the truncated reciprocal of a normal w."""
    if w.fraction == 0:
        significand = 1 << 23
        exponent = 254 - w.exponent
    else:
        exponent = 253 - w.exponent
        m = w.significand
        i = w.fraction >> 16
        t = ((1 << 19) + 257 + 2 * i) // (2 * (257 + 2 * i))
        p1 = m * t
        e1 = (((1 << 34) - 1) - p1) >> 15
        y1 = (t * e1) >> 8
        p2 = m * y1
        d = ((((1 << 43) - 1) - p2) >> 14) & ((1 << 14) - 1)
        significand = (y1 * ((1 << 29) + d)) >> 25
    if exponent <= 0:
        return 0, 0
    return significand, exponent


def depth_word(z, significand, exponent):
    sign = z.sign << 31
    if z.zero or significand == 0:
        return sign
    p = z.significand * significand
    if p >= 1 << 47:
        md = p >> 24
        ed = z.exponent + exponent - 126
    else:
        md = p >> 23
        ed = z.exponent + exponent - 127
    if ed <= 0:
        return sign
    if ed >= 255:
        return sign | 0x7F800000
    return sign | ed << 23 | (md & 0x7FFFFF)


def screen_coordinate(c, significand, exponent, scale, offset):
    """c times scale times the reciprocal, rounded to 16.8, plus the offset."""
    magnitude = abs(scale)
    q = c.significand * magnitude
    if q == 0 or significand == 0:
        r = 0
    else:
        leading = 47 - q.bit_length()
        qn = (q << leading) >> 21
        p = qn * significand
        k = 279 + leading - c.exponent - exponent
        r = 0 if k > 50 else (p + (1 << (k - 1))) >> k
    if c.sign != (1 if scale < 0 else 0):
        r = -r
    return max(-(1 << 23), min((1 << 23) - 1, r + offset))


class MappedVertex:
    """Cull record fields and the corner's 256 bits of the triangle bus."""

    def __init__(self, index, position, handle, config):
        self.index = index
        self.position = position
        self.handle = handle
        clip = [(position >> (32 * k)) & MASK32 for k in range(4)]
        self.clip = clip
        x, y, z, w = (Operand(c) for c in clip)
        operands = (x, y, z, w)

        self.nan = any(o.nan for o in operands)
        self.not_finite = any(o.exponent == 0xFF for o in operands)
        self.w_not_positive = not (w.value() > 0.0)

        # Each bit is the negation of an inside compare, so NaN sets it.
        xv, yv, zv, wv = (o.value() for o in operands)
        w4 = times_four(w)
        inside = [
            xv >= -wv, xv <= wv, yv >= -wv, yv <= wv, zv >= 0.0, zv <= wv,
            xv >= -w4, xv <= w4, yv >= -w4, yv <= w4,
        ]
        self.outcodes = sum((0 if ok else 1) << bit for bit, ok in enumerate(inside))
        guard_band = (self.outcodes >> 6) & 0xF
        self.mapped = not (self.not_finite or self.w_not_positive or guard_band)

        if self.mapped:
            significand, exponent = reciprocal(w)
            self.reciprocal = exponent << 23 | (significand & 0x7FFFFF) if significand else 0
            self.depth = depth_word(z, significand, exponent)
            self.screen_x = screen_coordinate(x, significand, exponent, config.scale_x, config.offset_x)
            self.screen_y = screen_coordinate(y, significand, exponent, config.scale_y, config.offset_y)
        else:
            self.reciprocal = 0
            self.depth = 0
            self.screen_x = 0
            self.screen_y = 0

    def record(self):
        word = self.screen_x & 0xFFFFFF
        word |= (self.screen_y & 0xFFFFFF) << 24
        word |= self.outcodes << 48
        word |= int(self.not_finite) << 58
        word |= int(self.w_not_positive) << 59
        word |= int(self.nan) << 60
        word |= int(self.mapped) << 61
        return word

    def corner_bits(self):
        words = [
            self.depth | (self.reciprocal << 32),
            self.clip[0] | (self.clip[1] << 32),
            self.clip[2] | (self.clip[3] << 32),
            self.handle | ((self.screen_x & 0xFFFFFF) << 16) | ((self.screen_y & 0xFFFFFF) << 40),
        ]
        return sum(word << (64 * k) for k, word in enumerate(words))


# Triangle culls

def cull_triangle(corners, config):
    """Returns (survives, flags) for three mapped corners."""
    if config.discard:
        return False, 0

    if any(c.nan for c in corners):
        return False, 0

    frustum = corners[0].outcodes & corners[1].outcodes & corners[2].outcodes & 0x3F
    if frustum:
        return False, 0

    near_far = any((c.outcodes >> 4) & 3 for c in corners)
    if near_far or not all(c.mapped for c in corners):
        return True, NEEDS_CLIP

    x = [c.screen_x for c in corners]
    y = [c.screen_y for c in corners]
    area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0])
    if area == 0 and config.zero_area_cull:
        return False, 0

    counter_clockwise = area > 0
    front = counter_clockwise != config.clockwise_front
    if front and config.cull_front:
        return False, 0
    if not front and config.cull_back:
        return False, 0

    box = (min(x), min(y), max(x), max(y))
    if config.scissor_enable:
        x_min, y_min, x_max, y_max = (v * 256 for v in config.scissor)
        if box[2] < x_min or box[0] >= x_max or box[3] < y_min or box[1] >= y_max:
            return False, 0

    if config.small_cull and not any(sample_inside(box, s) for s in config.samples):
        return False, 0

    flags = FRONT_FACING if front else 0
    if config.scissor_enable:
        if not (box[0] >= x_min and box[2] < x_max and box[1] >= y_min and box[3] < y_max):
            flags |= SCISSOR_PARTIAL
    if box[2] - box[0] < 256 and box[3] - box[1] < 256:
        flags |= SMALL
    return True, flags


def sample_inside(box, sample):
    """Pixel p holds the sample at 256p plus its offset."""
    x_min, y_min, x_max, y_max = box
    sample_x, sample_y = sample
    inside_x = (x_max - sample_x) // 256 >= -((sample_x - x_min) // 256)
    inside_y = (y_max - sample_y) // 256 >= -((sample_y - y_min) // 256)
    return inside_x and inside_y


# Stream

class Triangle:
    def __init__(self, corners, survives, flags, command):
        self.corners = corners
        self.survives = survives
        self.flags = flags
        self.command = command

    def data(self):
        return sum(c.corner_bits() << (256 * k) for k, c in enumerate(self.corners))


class Model:
    """Index beats and packets in, every formed triangle out in order."""

    def __init__(self, table):
        self.table = table
        self.reset()

    def reset(self):
        self.config = Config()
        self.end_primitive()

    def end_primitive(self):
        self.vertices = []
        self.formed = 0
        self.open = False

    def command(self, is_config, count, data, number=0):
        triangles = []
        if is_config:
            kind = (data >> 124) & 0xF
            if kind in (VIEWPORT, RESTART_INDEX, TOPOLOGY):
                self.end_primitive()
            self.config.apply(data)
            return triangles

        for k in range(min(count, 4)):
            index = (data >> (32 * k)) & MASK32
            if self.config.restart_enable and index == self.config.restart_value:
                self.end_primitive()
                continue
            position, handle = fetch(self.table, index)
            self.open = True
            self.vertices.append(MappedVertex(index, position, handle, self.config))
            triangle = self.assemble()
            if triangle is not None:
                survives, flags = cull_triangle(triangle, self.config)
                triangles.append(Triangle(triangle, survives, flags, number))
        return triangles

    def assemble(self):
        vertices = self.vertices
        n = len(vertices)
        topology = self.config.topology
        if n < 3:
            return None
        if topology == LIST:
            self.vertices = []
            return vertices
        i = self.formed
        self.formed += 1
        if topology == STRIP:
            self.vertices = vertices[-2:]
            if i % 2:
                return [vertices[-2], vertices[-3], vertices[-1]]
            return vertices[-3:]
        self.vertices = [vertices[0], vertices[-1]]
        return [vertices[0], vertices[-2], vertices[-1]]


# Worked examples of the arithmetic specification

EXAMPLE_VIEWPORT = (0x03C000, 0xFDE400, 0x03C000, 0x021C00)

EXAMPLE_VERTICES = {
    "A": (0x3f000000, 0x3f000000, 0x3f000000, 0x3f800000, 0x2000010e0005a000, 0x3f800000, 0x3f000000),
    "B": (0xbf400000, 0xbf000000, 0x3f800000, 0x40000000, 0x200002a300025800, 0x3f000000, 0x3f000000),
    "C": (0x3e99999a, 0xbf19999a, 0x3e800000, 0x3f400000, 0x200003cc00054000, 0x3faaaaaa, 0x3eaaaaaa),
    "D": (0x3f800000, 0x3f800000, 0x3f800000, 0x7fc00000, 0x1fef000000000000, 0x00000000, 0x00000000),
    "E": (0x00000000, 0x00000000, 0x00000000, 0x00000000, 0x0800000000000000, 0x00000000, 0x00000000),
    "F": (0x40a00000, 0x00000000, 0x3f000000, 0x3f800000, 0x0082000000000000, 0x00000000, 0x00000000),
    "G": (0x00000000, 0x00000000, 0xbf800000, 0x3f000000, 0x2010021c0003c000, 0x40000000, 0xc0000000),
}

EXAMPLE_TRIANGLES = (
    ("ABC", False, True, 0x0),
    ("ACB", False, True, 0x2),
    ("ABG", False, True, 0x1),
    ("ABF", False, True, 0x1),
    ("ABD", False, False, 0x0),
    ("AAB", False, False, 0x0),
    ("ABC", True, False, 0x0),
    ("ACB", True, True, 0x2),
)


def check_examples():
    config = Config()
    config.scale_x, config.scale_y, config.offset_x, config.offset_y = (signed(v, 24) for v in EXAMPLE_VIEWPORT)
    vertices = {}
    failures = []
    for name, (x, y, z, w, record, rcp, depth) in EXAMPLE_VERTICES.items():
        position = x | y << 32 | z << 64 | w << 96
        vertex = MappedVertex(0, position, 0, config)
        vertices[name] = vertex
        got = (vertex.record(), vertex.reciprocal, vertex.depth)
        if got != (record, rcp, depth):
            failures.append(f"vertex {name}: record {got[0]:016x} 1/W {got[1]:08x} depth {got[2]:08x}, "
                            f"specified {record:016x} {rcp:08x} {depth:08x}")
    for names, back, survives, flags in EXAMPLE_TRIANGLES:
        config.cull_back = back
        got = cull_triangle([vertices[n] for n in names], config)
        if got != (survives, flags):
            failures.append(f"triangle {names} back cull {back}: {got}, specified {(survives, flags)}")
    config.cull_back = False

    # small-primitive example: one sample at (128, 128), box 2586 to 2662
    config.small_cull = True
    box = (2586, 2586, 2662, 2662)
    if sample_inside(box, (128, 128)):
        failures.append("small-primitive example: a sample was found in the box")
    return failures + check_corner_order()


def check_corner_order():
    """Corner order of the interface specification (section Triangle bus)."""
    failures = []
    table = {i: (0, i) for i in range(16)}
    cases = (
        (LIST, 8, [(0, 1, 2), (3, 4, 5)]),
        (STRIP, 6, [(0, 1, 2), (2, 1, 3), (2, 3, 4), (4, 3, 5)]),
        (FAN, 5, [(0, 1, 2), (0, 2, 3), (0, 3, 4)]),
    )
    for topology_kind, count, specified in cases:
        stream = Model(table)
        stream.command(True, 0, TOPOLOGY << 124 | topology_kind)
        triangles = []
        for index in range(count):
            triangles += stream.command(False, 1, index)
        got = [tuple(c.index for c in t.corners) for t in triangles]
        if got != specified:
            failures.append(f"topology {topology_kind}: corners {got}, specified {specified}")
    return failures


if __name__ == "__main__":
    problems = check_examples()
    for problem in problems:
        print(problem)
    print("worked examples: " + ("FAIL" if problems else "pass"))
