# Bit-exact reference model of the Halfbeak-REND engine

import math
from dataclasses import dataclass
from typing import NamedTuple

PIXELS = 64
BEATS = 16
MAX_RECORDS = 256
BINS = 8
INDEXES = 16
TABLE_WORDS = 512
ACC_BITS = 24
GRAY_MAX = 4095
EMPTY = "empty"

RECORD_FIELDS = (
    ("ex", 0, 14, True),
    ("ey", 14, 14, True),
    ("ux", 28, 12, True),
    ("uy", 40, 12, True),
    ("frac", 52, 8, False),
    ("bin", 60, 3, False),
    ("sign", 63, 1, False),
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_range(name, value, bits, signed):
    if signed:
        low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    else:
        low, high = 0, (1 << bits) - 1
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} is outside {low} to {high}")


def clamp(value, low, high):
    return min(max(value, low), high)


# Half-edge records

@dataclass(frozen=True)
class Record:
    ex: int
    ey: int
    ux: int
    uy: int
    frac: int
    bin: int
    sign: int

    def __post_init__(self):
        for name, _, bits, signed in RECORD_FIELDS:
            check_range(name, getattr(self, name), bits, signed)

    def pack(self):
        word = 0
        for name, low, bits, _ in RECORD_FIELDS:
            word |= (getattr(self, name) & ((1 << bits) - 1)) << low
        return word

    @classmethod
    def unpack(cls, word):
        check_range("record", word, 64, False)
        fields = {}
        for name, low, bits, signed in RECORD_FIELDS:
            raw = (word >> low) & ((1 << bits) - 1)
            fields[name] = to_signed(raw, bits) if signed else raw
        return cls(**fields)


def as_record(item):
    if isinstance(item, Record):
        return item
    return Record.unpack(item)


def round_half_up(value):
    return math.floor(value + 0.5)


# Every quantity is rounded to the nearest code with ties towards plus
# infinity. The angle is counted from +x towards +y in steps of 45 degrees a
# bin and 1/256 of a bin, and a fraction that rounds up to 256 moves to the
# next bin.
def record_from_geometry(x, y, angle_degrees, sign=0):
    angle = math.radians(angle_degrees)
    position = round_half_up(angle_degrees % 360.0 / 45.0 * 256) % (BINS * 256)
    return Record(
        ex=round_half_up(x * 256),
        ey=round_half_up(y * 256),
        ux=round_half_up(math.cos(angle) * 1024),
        uy=round_half_up(math.sin(angle) * 1024),
        frac=position % 256,
        bin=position // 256,
        sign=int(sign),
    )


# Sample tables

def table_address(angle_bin, d_index, t_index):
    word = (angle_bin >> 1) << 6 | d_index << 2 | t_index >> 2
    return (angle_bin & 1) * 256 + word, 16 * (t_index & 3)


class Tables:
    def __init__(self, function=None):
        self.samples = [[[0] * INDEXES for _ in range(INDEXES)] for _ in range(BINS)]
        if function is not None:
            for angle_bin, d_index, t_index in entries():
                self.set(angle_bin, d_index, t_index, function(angle_bin, d_index, t_index))

    def sample(self, angle_bin, d_index, t_index):
        return self.samples[angle_bin][d_index][t_index]

    def set(self, angle_bin, d_index, t_index, value):
        check_range("sample", value, 16, True)
        self.samples[angle_bin][d_index][t_index] = value

    def to_words(self):
        words = [0] * TABLE_WORDS
        for angle_bin, d_index, t_index in entries():
            index, shift = table_address(angle_bin, d_index, t_index)
            words[index] |= (self.sample(angle_bin, d_index, t_index) & 0xFFFF) << shift
        return words

    @classmethod
    def from_words(cls, words):
        if len(words) != TABLE_WORDS:
            raise ValueError(f"a table has {TABLE_WORDS} words, not {len(words)}")
        for word in words:
            check_range("table word", word, 64, False)
        tables = cls()
        for angle_bin, d_index, t_index in entries():
            index, shift = table_address(angle_bin, d_index, t_index)
            tables.set(angle_bin, d_index, t_index, to_signed(words[index] >> shift, 16))
        return tables


def entries():
    for angle_bin in range(BINS):
        for d_index in range(INDEXES):
            for t_index in range(INDEXES):
                yield angle_bin, d_index, t_index


# The two macros of a lane read from their own rows, so that an odd bin
# pairs with the next even bin and bin 7 with bin 0.
def lane_read(words, angle_bin, d_index, t_index):
    odd_row = angle_bin >> 1
    even_row = ((angle_bin >> 1) + (angle_bin & 1)) % 4
    column = d_index << 2 | t_index >> 2
    shift = 16 * (t_index & 3)
    even = to_signed(words[even_row << 6 | column] >> shift, 16)
    odd = to_signed(words[256 + (odd_row << 6 | column)] >> shift, 16)
    if angle_bin & 1:
        return odd, even
    return even, odd


# Per-pixel arithmetic

def pixel_centre(pixel):
    return 256 * (pixel % 8) + 128, 256 * (pixel // 8) + 128


def edge_position(record, pixel):
    px, py = pixel_centre(pixel)
    dx = px - record.ex
    dy = py - record.ey
    d = dy * record.ux - dx * record.uy
    t = dx * record.ux + dy * record.uy
    return d, t


def quantize(value):
    return clamp(value // 2**16, -8, 7) + 8


def round_half_even_256(value):
    quotient, remainder = divmod(value, 256)
    if remainder > 128 or (remainder == 128 and quotient & 1):
        quotient += 1
    return quotient


def interpolate(sb, sb1, frac):
    return sb + round_half_even_256((sb1 - sb) * frac)


def term(record, tables, pixel):
    d, t = edge_position(record, pixel)
    d_index = quantize(d)
    t_index = quantize(t)
    sb = tables.sample(record.bin, d_index, t_index)
    sb1 = tables.sample((record.bin + 1) % BINS, d_index, t_index)
    s = interpolate(sb, sb1, record.frac)
    return -s if record.sign else s


def accumulate(acc, value):
    return to_signed(acc + value, ACC_BITS)


def gray_unclamped(acc, gain, offset):
    check_range("sum", acc, ACC_BITS, True)
    check_range("gain", gain, 16, False)
    check_range("offset", offset, 13, True)
    return (acc * gain + 2**17) // 2**18 + offset


def gray_level(acc, gain, offset):
    return clamp(gray_unclamped(acc, gain, offset), 0, GRAY_MAX)


def gray_clamped(acc, gain, offset):
    return not 0 <= gray_unclamped(acc, gain, offset) <= GRAY_MAX


# Tiles

def pass_pixels(lanes):
    if lanes not in (3, 4):
        raise ValueError(f"LANES is 4 or 3, not {lanes}")
    passes = -(-PIXELS // lanes)
    layout = []
    for index in range(passes):
        pixels = [lanes * index + lane for lane in range(lanes)]
        layout.append([pixel if pixel < PIXELS else None for pixel in pixels])
    return layout


def render_sums(records, tables, lanes=4):
    sums = [0] * PIXELS
    for pixels in pass_pixels(lanes):
        accs = [0] * lanes
        for record in records:
            for lane, pixel in enumerate(pixels):
                if pixel is not None:
                    accs[lane] = accumulate(accs[lane], term(record, tables, pixel))
        for lane, pixel in enumerate(pixels):
            if pixel is not None:
                sums[pixel] = accs[lane]
    return sums


# Every slot of every pass, including the lanes of the last pass that hold
# no pixel. Those lanes still sum their records at the positions that the
# slot number gives (row 8 with three lanes), and their results are dropped.
def slot_sums(records, tables, lanes=4):
    slots = []
    for index in range(len(pass_pixels(lanes))):
        for lane in range(lanes):
            acc = 0
            for record in records:
                acc = accumulate(acc, term(record, tables, lanes * index + lane))
            slots.append(acc)
    return slots


def pack_beats(grays):
    beats = []
    for beat in range(BEATS):
        data = 0
        for lane in range(4):
            data |= grays[4 * beat + lane] << (16 * lane)
        beats.append(data)
    return beats


class TileResult(NamedTuple):
    beats: list
    sums: list
    grays: list
    overlong: bool
    clamped: bool


def render_tile(records, tables, gain, offset, lanes=4):
    check_range("gain", gain, 16, False)
    check_range("offset", offset, 13, True)
    records = [as_record(item) for item in records]
    overlong = len(records) > MAX_RECORDS
    records = records[:MAX_RECORDS]
    if records:
        sums = render_sums(records, tables, lanes)
        grays = [gray_level(acc, gain, offset) for acc in sums]
        clamped = any(gray_clamped(acc, gain, offset) for acc in sums)
    else:
        sums = [0] * PIXELS
        grays = [clamp(offset, 0, GRAY_MAX)] * PIXELS
        clamped = not 0 <= offset <= GRAY_MAX
    return TileResult(pack_beats(grays), sums, grays, overlong, clamped)


def render_tile_both_lanes(records, tables, gain, offset):
    four = render_tile(records, tables, gain, offset, lanes=4)
    three = render_tile(records, tables, gain, offset, lanes=3)
    if four != three:
        raise AssertionError("LANES = 3 and LANES = 4 render different pixels")
    return four


# Streams

class StreamResult(NamedTuple):
    edge_beats: list
    pix_beats: list
    tiles: list
    overlong_tiles: int
    clamped_tiles: int


def tile_items(tile):
    items = [EMPTY] if tile == EMPTY else list(tile)
    if not items:
        raise ValueError("a tile has at least one beat, so an E = 0 tile is given as 'empty'")
    if EMPTY in items[:-1]:
        raise ValueError("'empty' can only end a tile")
    return items


def stream_beats(tiles, tables, gain, offset, lanes=4):
    edge_beats = []
    pix_beats = []
    results = []
    for tile in tiles:
        items = tile_items(tile)
        records = [as_record(item) for item in items if item != EMPTY]

        for position, item in enumerate(items):
            last = int(position == len(items) - 1)
            if item == EMPTY:
                edge_beats.append((0, 1, 1))
            else:
                edge_beats.append((as_record(item).pack(), last, 0))

        result = render_tile(records, tables, gain, offset, lanes)
        for beat, data in enumerate(result.beats):
            pix_beats.append((data, int(beat == BEATS - 1)))
        results.append(result)
    overlong_tiles = sum(result.overlong for result in results)
    clamped_tiles = sum(result.clamped for result in results)
    return StreamResult(edge_beats, pix_beats, results, overlong_tiles, clamped_tiles)


# Tile count (release 1.2)
COUNT_BITS = 32


def tile_count(start, pix_beats):
    """TILE_COUNT after a stream of (data, last) pixel beats, from a written or reset value."""
    return (start + sum(last for _, last in pix_beats)) % (1 << COUNT_BITS)


# Clamp count (release 1.4, three lanes)
CLAMP_COUNT_MAX = 0xFFFF


def clamp_count(start, tiles):
    """CLAMP_COUNT after tiles given by their results, from a cleared or reset value."""
    return min(start + sum(result.clamped for result in tiles), CLAMP_COUNT_MAX)


class ClampRegister:
    """STATUS.CLAMPED and CLAMP_COUNT, one clk cycle at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.clamped = False
        self.count = 0

    # A clear and a counted tile in one cycle: the clear acts first.
    def cycle(self, tile_clamped=False, clear=False):
        if clear:
            self.clamped = False
            self.count = 0
        if tile_clamped:
            self.clamped = True
            self.count = min(self.count + 1, CLAMP_COUNT_MAX)
        return self.clamped, self.count
