"""Bit-exact reference model of the zoom engine data path."""

import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "zoom_pkg.sv"


def package_constant(name, path=PACKAGE):
    text = path.read_text()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


WEIGHT_BITS = package_constant("WEIGHT_BITS")

BANKS = 8
WORDS = 256
USED_WORDS = 250
NODES = 9
PIXEL_MAX = 1023
SIZE_MIN = 8
SIZE_MAX = 4096

ROTATIONS = (
    lambda dy, dx: (dy, dx),
    lambda dy, dx: (dx, -dy),
    lambda dy, dx: (-dy, -dx),
    lambda dy, dx: (-dx, dy),
)

DEROTATIONS = (
    lambda sy, sx: (sy, sx),
    lambda sy, sx: (sx, 1 - sy),
    lambda sy, sx: (1 - sy, 1 - sx),
    lambda sy, sx: (1 - sx, sy),
)


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def node_address(a, b, c, cls):
    bank = ((a & 1) << 2) | ((b & 1) << 1) | (c & 1)
    word = 2 * (25 * (a >> 1) + 5 * (b >> 1) + (c >> 1)) + (cls >> 1)
    half = cls & 1
    return bank, word, half


def frame_geometry(frame_size):
    """Width and height taken from a FRAME_SIZE value at frame start."""
    width = clamp(frame_size & 0x1FFF, SIZE_MIN, SIZE_MAX)
    height = clamp((frame_size >> 16) & 0x1FFF, SIZE_MIN, SIZE_MAX)
    return width, height


class Table:
    def __init__(self):
        self.banks = [[0] * WORDS for _ in range(BANKS)]

    def copy(self):
        other = Table()
        other.banks = [list(words) for words in self.banks]
        return other

    def node(self, cls, a, b, c):
        bank, word, half = node_address(a, b, c, cls)
        quad = (self.banks[bank][word] >> (32 * half)) & 0xFFFFFFFF
        return [signed(quad >> (8 * q), 8) for q in range(4)]

    def set_node(self, cls, a, b, c, residuals):
        bank, word, half = node_address(a, b, c, cls)
        quad = 0
        for q, value in enumerate(residuals):
            quad |= (value & 0xFF) << (8 * q)
        shift = 32 * half
        old = self.banks[bank][word] & ~(0xFFFFFFFF << shift)
        self.banks[bank][word] = old | (quad << shift)


class Frame:
    """Input image with replicated borders."""

    def __init__(self, pixels):
        self.pixels = pixels
        self.height = len(pixels)
        self.width = len(pixels[0])

    def window(self, r, c):
        rows = [self.pixels[clamp(r + dy, 0, self.height - 1)] for dy in range(-2, 3)]
        return [[row[clamp(c + dx, 0, self.width - 1)] for dx in range(-2, 3)] for row in rows]


def at(window, dy, dx):
    return window[dy + 2][dx + 2]


def tensor(window):
    """Structure tensor sums A, B and C of a window."""
    taps = (1, 2, 1)
    sum_xx = 0
    sum_xy = 0
    sum_yy = 0
    for py in range(-1, 2):
        for px in range(-1, 2):
            weight = taps[py + 1] * taps[px + 1]
            gx = at(window, py, px + 1) - at(window, py, px - 1)
            gy = at(window, py + 1, px) - at(window, py - 1, px)
            sum_xx += weight * gx * gx
            sum_xy += weight * gx * gy
            sum_yy += weight * gy * gy
    return sum_xx >> 8, sum_xy >> 8, sum_yy >> 8


def classify(window, strength, coherence):
    a, b, c = tensor(window)
    s = a + c
    d = (a - c) ** 2 + 4 * b * b
    e = 2 * strength - s
    strong = e < 0 or d > e * e
    m = (coherence * s) >> 8
    coherent = d > m * m
    return (int(strong) << 1) | int(coherent)


def quantize(difference):
    u = difference + 1024
    index = (u >> 8) & 7
    weight = (u >> (8 - WEIGHT_BITS)) & ((1 << WEIGHT_BITS) - 1)
    return index, weight


def patch_differences(window, rotation):
    turn = ROTATIONS[rotation]
    p0 = at(window, *turn(0, 0))
    p1 = at(window, *turn(0, 1))
    p2 = at(window, *turn(1, 0))
    p3 = at(window, *turn(1, 1))
    return p1 - p0, p2 - p0, p3 - p0


def interpolate(table, cls, d1, d2, d3, plane_error=None):
    """Residual quad of one lookup, in the rotated quad order.

    plane_error, as (lane, parity), adds one to the y interpolation result of
    that lane whose z node has that parity, for a case that must show such an error.
    """
    scale = 1 << WEIGHT_BITS
    i, fx = quantize(d1)
    j, fy = quantize(d2)
    k, fz = quantize(d3)
    nodes = {}
    for da in range(2):
        for db in range(2):
            for dc in range(2):
                nodes[da, db, dc] = table.node(cls, i + da, j + db, k + dc)

    result = []
    for q in range(4):
        def v(da, db, dc):
            return nodes[da, db, dc][q]

        t = {}
        for db in range(2):
            for dc in range(2):
                t[db, dc] = v(0, db, dc) * (scale - fx) + v(1, db, dc) * fx
        p = [t[0, dc] * (scale - fy) + t[1, dc] * fy for dc in range(2)]
        if plane_error is not None and plane_error[0] == q:
            p[(plane_error[1] - k) & 1] += 1
        s = p[0] * (scale - fz) + p[1] * fz
        result.append(s >> (3 * WEIGHT_BITS - 2))
    return result


def base_value(window, sy, sx):
    ey = 2 * sy - 1
    ex = 2 * sx - 1
    total = 9 * at(window, 0, 0) + 3 * at(window, 0, ex) + 3 * at(window, ey, 0) + at(window, ey, ex)
    return (total + 8) >> 4


def item_quad(window, table, cls, error=None, bypass=False):
    """error, as (rotation, lane, parity), is passed to that rotation's interpolation.
    bypass gives the quad of a frame started with CTRL.BYPASS set, whose residual is zero."""
    sums = [[0, 0], [0, 0]]
    for rotation in range(4):
        plane_error = error[1:] if error is not None and error[0] == rotation else None
        residuals = interpolate(table, cls, *patch_differences(window, rotation), plane_error)
        for q in range(4):
            sy, sx = DEROTATIONS[rotation](q >> 1, q & 1)
            sums[sy][sx] += residuals[q]

    quad = 0
    for sy in range(2):
        for sx in range(2):
            resid = 0 if bypass else (sums[sy][sx] + 8) >> 4
            pixel = clamp(base_value(window, sy, sx) + resid, 0, PIXEL_MAX)
            quad |= pixel << (10 * (2 * sy + sx))
    return quad


def lookup_words(window, cls):
    """Bank and word of every node that the item's lookups read."""
    words = set()
    for rotation in range(4):
        indices = [quantize(d)[0] for d in patch_differences(window, rotation)]
        for da in range(2):
            for db in range(2):
                for dc in range(2):
                    bank, word, _ = node_address(indices[0] + da, indices[1] + db, indices[2] + dc, cls)
                    words.add((bank, word))
    return words


def zoom_frame(pixels, table, strength, coherence, words=None, bypass=False):
    """Quads of one frame in raster order, as (data, sof, eol).

    When words is a set, the bank and word of every node read is added to it.
    The tiles look up a bypassed frame as any other, so its words are added too.
    """
    frame = Frame(pixels)
    quads = []
    for r in range(frame.height):
        for c in range(frame.width):
            window = frame.window(r, c)
            cls = classify(window, strength, coherence)
            if words is not None:
                words |= lookup_words(window, cls)
            quads.append((item_quad(window, table, cls, bypass=bypass), r == 0 and c == 0, c == frame.width - 1))
    return quads


def frame_classes(pixels, strength, coherence):
    frame = Frame(pixels)
    return [[classify(frame.window(r, c), strength, coherence) for c in range(frame.width)]
            for r in range(frame.height)]
