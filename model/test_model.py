# Hand-worked cases for the engine model

import os
import random
import sys
import unittest
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import halfbeak_model as model
from halfbeak_model import EMPTY, Record, Tables

ONE = 2**14
BIN_SAMPLES = [100, 300, 700, 1500, 3100, 6300, 12700, 25500]


def record(ex=0, ey=0, ux=0, uy=0, frac=0, angle_bin=0, sign=0):
    return Record(ex=ex, ey=ey, ux=ux, uy=uy, frac=frac, bin=angle_bin, sign=sign)


def constant_tables(value):
    return Tables(lambda angle_bin, d_index, t_index: value)


def per_bin_tables():
    return Tables(lambda angle_bin, d_index, t_index: BIN_SAMPLES[angle_bin])


# S = 0x(id)(it)(bin), so a sum of one unblended term names its sample
def coded_tables():
    return Tables(lambda angle_bin, d_index, t_index: 256 * d_index + 16 * t_index + angle_bin)


def random_tables(generator):
    return Tables(lambda angle_bin, d_index, t_index: generator.randint(-32768, 32767))


class RecordTest(unittest.TestCase):
    def test_pack_places_every_field(self):
        word = record(ex=-1, ey=128, ux=1024, uy=-1, frac=128, angle_bin=3, sign=1).pack()
        self.assertEqual(word, 0xB80F_FF40_0020_3FFF)

    def test_unpack_sign_extends(self):
        self.assertEqual(Record.unpack(1 << 13).ex, -8192)
        self.assertEqual(Record.unpack(1 << 27).ey, -8192)
        self.assertEqual(Record.unpack(1 << 39).ux, -2048)
        self.assertEqual(Record.unpack(1 << 51).uy, -2048)
        self.assertEqual(Record.unpack(0xFF << 52).frac, 255)
        self.assertEqual(Record.unpack(7 << 60).bin, 7)
        self.assertEqual(Record.unpack(1 << 63).sign, 1)

    def test_all_ones(self):
        fields = Record.unpack(2**64 - 1)
        self.assertEqual(fields, record(ex=-1, ey=-1, ux=-1, uy=-1, frac=255, angle_bin=7, sign=1))
        self.assertEqual(fields.pack(), 2**64 - 1)

    def test_field_ranges(self):
        with self.assertRaises(ValueError):
            record(ex=8192)
        with self.assertRaises(ValueError):
            record(uy=-2049)
        with self.assertRaises(ValueError):
            record(angle_bin=8)
        with self.assertRaises(ValueError):
            Record.unpack(2**64)


class GeometryTest(unittest.TestCase):
    def test_vertical_edge(self):
        self.assertEqual(model.record_from_geometry(3.5, 0.5, 90), record(ex=896, ey=128, uy=1024, angle_bin=2))

    def test_diagonal_with_sign(self):
        # cos 45 * 1024 = 724.08
        expected = record(ex=256, ey=-512, ux=724, uy=724, angle_bin=1, sign=1)
        self.assertEqual(model.record_from_geometry(1.0, -2.0, 45, sign=True), expected)

    def test_angle_fraction(self):
        # 100 / 45 * 256 = 568.89, cos = -177.82 / 1024, sin = 1008.44 / 1024
        expected = record(ux=-178, uy=1008, frac=57, angle_bin=2)
        self.assertEqual(model.record_from_geometry(0, 0, 100), expected)

    def test_fraction_carries_into_next_bin(self):
        self.assertEqual(model.record_from_geometry(0, 0, 359.99), record(ux=1024))
        self.assertEqual(model.record_from_geometry(0, 0, -90), record(uy=-1024, angle_bin=6))

    def test_ties_round_up(self):
        self.assertEqual(model.record_from_geometry(1 / 512, -1 / 512, 0).ex, 1)
        self.assertEqual(model.record_from_geometry(1 / 512, -1 / 512, 0).ey, 0)

    def test_endpoint_range(self):
        with self.assertRaises(ValueError):
            model.record_from_geometry(32.0, 0, 0)


class TableTest(unittest.TestCase):
    def test_address(self):
        # parity 1, word {2, 9, 3} = 128 + 36 + 3
        self.assertEqual(model.table_address(5, 9, 14), (423, 32))
        self.assertEqual(model.table_address(6, 15, 3), (252, 48))

    def test_words(self):
        tables = Tables()
        tables.set(5, 9, 14, -2)
        tables.set(6, 15, 3, -32768)
        tables.set(0, 0, 0, 0x1234)
        words = tables.to_words()
        self.assertEqual(words[423], 0x0000_FFFE_0000_0000)
        self.assertEqual(words[252], 0x8000_0000_0000_0000)
        self.assertEqual(words[0], 0x1234)
        self.assertEqual(sum(1 for word in words if word), 3)

    def test_words_round_trip(self):
        tables = random_tables(random.Random(1))
        again = Tables.from_words(tables.to_words())
        self.assertEqual(again.samples, tables.samples)

    def test_word_count(self):
        with self.assertRaises(ValueError):
            Tables.from_words([0] * 511)

    # Bin pairing across the two macros
    def test_lane_reads_next_bin(self):
        words = per_bin_tables().to_words()
        self.assertEqual(model.lane_read(words, 3, 0, 0), (1500, 3100))
        self.assertEqual(model.lane_read(words, 6, 7, 9), (12700, 25500))
        self.assertEqual(model.lane_read(words, 7, 15, 15), (25500, 100))

    def test_lane_read_matches_samples(self):
        tables = random_tables(random.Random(2))
        words = tables.to_words()
        for angle_bin, d_index, t_index in model.entries():
            pair = (tables.sample(angle_bin, d_index, t_index), tables.sample((angle_bin + 1) % 8, d_index, t_index))
            self.assertEqual(model.lane_read(words, angle_bin, d_index, t_index), pair)


class QuantizerTest(unittest.TestCase):
    def test_levels(self):
        cases = [
            (0, 8),
            (-1, 7),
            (65535, 8),
            (65536, 9),
            (458752, 15),
            (458751, 14),
            (524288, 15),
            (786432, 15),
            (-524288, 0),
            (-524289, 0),
            (-458752, 1),
            (-786432, 0),
            (2**27 - 1, 15),
            (-(2**27), 0),
        ]
        for value, index in cases:
            self.assertEqual(model.quantize(value), index, value)

    # Saturation at the kernel reach, vertical edge through (x, 0.5) at pixel 0
    def test_offset_limits(self):
        cases = [
            (896, 786432, 15),
            (640, 524288, 15),
            (576, 458752, 15),
            (575, 457728, 14),
            (129, 1024, 8),
            (128, 0, 8),
            (127, -1024, 7),
            (-320, -458752, 1),
            (-383, -523264, 0),
            (-384, -524288, 0),
            (-385, -525312, 0),
            (-1152, -1310720, 0),
            (2432, 2359296, 15),
        ]
        for ex, d, index in cases:
            edge = record(ex=ex, ey=128, uy=1024)
            self.assertEqual(model.edge_position(edge, 0), (d, 0), ex)
            self.assertEqual(model.quantize(d), index, ex)

    def test_position_limits(self):
        cases = [
            (896, -786432, 0),
            (640, -524288, 0),
            (-319, 457728, 14),
            (-320, 458752, 15),
            (-384, 524288, 15),
            (-1152, 1310720, 15),
        ]
        for ex, t, index in cases:
            edge = record(ex=ex, ey=128, ux=1024)
            self.assertEqual(model.edge_position(edge, 0), (0, t), ex)
            self.assertEqual(model.quantize(t), index, ex)

    def test_diagonal(self):
        edge = record(ux=724, uy=724)
        self.assertEqual(model.edge_position(edge, 0), (0, 185344))
        self.assertEqual(model.edge_position(edge, 1), (-185344, 370688))
        self.assertEqual(model.edge_position(edge, 9), (0, 556032))
        self.assertEqual([model.quantize(value) for value in (-185344, 185344, 370688, 556032)], [5, 10, 13, 15])

    def test_vertical_edge_tile(self):
        # d = 3 - column pixels, t = row pixels
        edge = record(ex=896, ey=128, uy=1024, angle_bin=2)
        row_0 = [0xF82, 0xF82, 0xC82, 0x882, 0x482, 0x082, 0x082, 0x082]
        row_1 = [0xFC2, 0xFC2, 0xCC2, 0x8C2, 0x4C2, 0x0C2, 0x0C2, 0x0C2]
        row_2 = [0xFF2, 0xFF2, 0xCF2, 0x8F2, 0x4F2, 0x0F2, 0x0F2, 0x0F2]
        expected = row_0 + row_1 + row_2 * 6
        for lanes in (4, 3):
            self.assertEqual(model.render_sums([edge], coded_tables(), lanes), expected)


class InterpolationTest(unittest.TestCase):
    def test_ties_and_neighbours(self):
        cases = [
            (1000, 1001, 128, 1000),
            (1000, 1003, 128, 1002),
            (1000, 1005, 128, 1002),
            (1000, 1007, 128, 1004),
            (1000, 1127, 1, 1000),
            (1000, 1129, 1, 1001),
            (1000, 1383, 1, 1001),
            (1000, 1384, 1, 1002),
            (1000, 1385, 1, 1002),
            (1000, 1640, 1, 1002),
            (1000, 1641, 1, 1003),
            (1000, 999, 128, 1000),
            (1000, 997, 128, 998),
            (1000, 995, 128, 998),
            (1000, 873, 1, 1000),
            (1000, 871, 1, 999),
            (1000, 617, 1, 999),
            (1000, 616, 1, 998),
            (1000, 615, 1, 998),
            (1000, 360, 1, 998),
        ]
        for sb, sb1, frac, s in cases:
            self.assertEqual(model.interpolate(sb, sb1, frac), s, (sb, sb1, frac))

    def test_range_ends(self):
        self.assertEqual(model.interpolate(5, -7, 0), 5)
        self.assertEqual(model.interpolate(5, 6, 255), 6)
        self.assertEqual(model.interpolate(32767, -32768, 255), -32512)
        self.assertEqual(model.interpolate(-32768, 32767, 255), 32511)
        self.assertEqual(model.interpolate(-32768, 32767, 128), 0)
        self.assertEqual(model.interpolate(32767, -32768, 128), -1)

    # Every bin pairs with the next
    def test_every_bin_blends_with_the_next(self):
        halves = [200, 500, 1100, 2300, 4700, 9500, 19100, 12800]
        tables = per_bin_tables()
        for angle_bin in range(8):
            edge = record(ex=300, ey=-700, ux=1024, frac=128, angle_bin=angle_bin)
            self.assertEqual(model.render_sums([edge], tables), [halves[angle_bin]] * 64, angle_bin)
            edge = record(ex=300, ey=-700, ux=1024, angle_bin=angle_bin)
            self.assertEqual(model.render_sums([edge], tables), [BIN_SAMPLES[angle_bin]] * 64, angle_bin)

    def test_quarter_blend(self):
        tables = per_bin_tables()
        self.assertEqual(model.render_sums([record(frac=64, angle_bin=3)], tables)[0], 1900)
        self.assertEqual(model.render_sums([record(frac=64, angle_bin=7)], tables)[0], 19150)

    def test_tie_in_a_tile(self):
        tables = Tables(lambda angle_bin, d_index, t_index: 1001 if angle_bin == 1 else 1000)
        self.assertEqual(model.render_sums([record(frac=128)], tables), [1000] * 64)
        self.assertEqual(model.render_sums([record(frac=128, sign=1)], tables), [-1000] * 64)


class OutputTest(unittest.TestCase):
    def test_rounding(self):
        cases = [
            (0, 16, 0, 0),
            (ONE, 16, 0, 1),
            (ONE, 64000, 0, 4000),
            (ONE // 2, 16, 0, 1),
            (ONE // 2 - 1, 16, 0, 0),
            (3 * ONE // 2, 16, 0, 2),
            (5 * ONE // 2, 16, 0, 3),
            (-ONE // 2, 16, 10, 10),
            (-ONE // 2 - 1, 16, 10, 9),
            (-3 * ONE // 2, 16, 10, 9),
            (-ONE, 16, 5, 4),
            (ONE, 24, 0, 2),
            (ONE, 8, 0, 1),
            (ONE, 1, 0, 0),
            (8 * ONE, 1, 0, 1),
            (2**23 - 1, 0, 7, 7),
        ]
        for acc, gain, offset, gray in cases:
            self.assertEqual(model.gray_level(acc, gain, offset), gray, (acc, gain, offset))

    def test_clamp(self):
        cases = [
            (-ONE, 16, 0, 0),
            (ONE, 64000, 94, 4094),
            (ONE, 64000, 95, 4095),
            (ONE, 64000, 96, 4095),
            (2 * ONE, 64000, 0, 4095),
            (ONE, 64000, -3999, 1),
            (ONE, 64000, -4000, 0),
            (ONE, 64000, -4096, 0),
            (-(2**23), 65535, 4095, 0),
            (2**23 - 1, 65535, -4096, 4095),
        ]
        for acc, gain, offset, gray in cases:
            self.assertEqual(model.gray_level(acc, gain, offset), gray, (acc, gain, offset))

    def test_register_ranges(self):
        for gain, offset in ((65536, 0), (-1, 0), (16, 4096), (16, -4097)):
            with self.assertRaises(ValueError):
                model.gray_level(0, gain, offset)
        with self.assertRaises(ValueError):
            model.gray_level(2**23, 16, 0)

    def test_beat_packing(self):
        beats = model.pack_beats(list(range(64)))
        self.assertEqual(beats[0], 0x0003_0002_0001_0000)
        self.assertEqual(beats[15], 0x003F_003E_003D_003C)
        self.assertEqual(model.pack_beats([4095] * 64)[7], 0x0FFF_0FFF_0FFF_0FFF)


class AccumulatorTest(unittest.TestCase):
    def test_wrap(self):
        self.assertEqual(model.accumulate(2**23 - 32768, 32768), -(2**23))
        self.assertEqual(model.accumulate(-(2**23), -1), 2**23 - 1)
        self.assertEqual(model.accumulate(-(2**23) + 32768, -32768), -(2**23))

    def test_full_scale_tile_wraps(self):
        tables = constant_tables(-32768)
        edges = [record(ex=32 * n - 4096, sign=1) for n in range(256)]
        result = model.render_tile(edges, tables, 16, 4095)
        self.assertEqual(result.sums, [-(2**23)] * 64)
        self.assertEqual(result.grays, [3583] * 64)
        self.assertFalse(result.overlong)

    def test_one_term_short_does_not_wrap(self):
        tables = constant_tables(-32768)
        edges = [record(sign=1)] * 255
        result = model.render_tile(edges, tables, 16, 0)
        self.assertEqual(result.sums, [8355840] * 64)
        self.assertEqual(result.grays, [510] * 64)

    def test_negative_full_scale_fits(self):
        edges = [record()] * 256
        self.assertEqual(model.render_sums(edges, constant_tables(-32768)), [-(2**23)] * 64)


class TileLengthTest(unittest.TestCase):
    def test_empty_tile(self):
        tables = coded_tables()
        cases = [
            (0, 0x0000_0000_0000_0000),
            (1234, 0x04D2_04D2_04D2_04D2),
            (-1, 0),
            (-4096, 0),
            (4095, 0x0FFF_0FFF_0FFF_0FFF),
        ]
        for offset, beat in cases:
            result = model.render_tile([], tables, 65535, offset)
            self.assertEqual(result.beats, [beat] * 16, offset)
            self.assertEqual(result.sums, [0] * 64)
            self.assertFalse(result.overlong)

    def test_lengths(self):
        # 64 / 2^14 of 4000 is 15.625, and 255 of them 3984.375
        tables = constant_tables(64)
        cases = [(1, 16, False), (255, 3984, False), (256, 4000, False), (300, 4000, True)]
        for count, gray, overlong in cases:
            edges = [record(ex=n, sign=int(n >= 256)) for n in range(count)]
            result = model.render_tile(edges, tables, 64000, 0)
            self.assertEqual(result.grays, [gray] * 64, count)
            self.assertEqual(result.overlong, overlong, count)

    def test_packed_records(self):
        edge = record(ex=896, ey=128, uy=1024, angle_bin=2)
        by_word = model.render_tile([edge.pack()], coded_tables(), 16, 0)
        self.assertEqual(by_word, model.render_tile([edge], coded_tables(), 16, 0))


class LanesTest(unittest.TestCase):
    def test_pass_layout(self):
        three = model.pass_pixels(3)
        self.assertEqual(len(three), 22)
        self.assertEqual(three[0], [0, 1, 2])
        self.assertEqual(three[1], [3, 4, 5])
        self.assertEqual(three[20], [60, 61, 62])
        self.assertEqual(three[21], [63, None, None])
        four = model.pass_pixels(4)
        self.assertEqual(len(four), 16)
        self.assertEqual(four[15], [60, 61, 62, 63])
        for layout in (three, four):
            pixels = sorted(pixel for lanes in layout for pixel in lanes if pixel is not None)
            self.assertEqual(pixels, list(range(64)))
        with self.assertRaises(ValueError):
            model.pass_pixels(2)

    def varied_tile(self, seed):
        generator = random.Random(seed)
        edges = []
        for _ in range(40):
            x = generator.uniform(-4, 12)
            y = generator.uniform(-4, 12)
            edges.append(model.record_from_geometry(x, y, generator.uniform(0, 360), generator.randint(0, 1)))
        return edges, random_tables(generator), generator.randint(0, 65535), generator.randint(-4096, 4095)

    def test_three_lanes_equal_four(self):
        for seed in (3, 4):
            edges, tables, gain, offset = self.varied_tile(seed)
            result = model.render_tile_both_lanes(edges, tables, gain, offset)
            self.assertEqual(result, model.render_tile(edges, tables, gain, offset, lanes=3))

    # Pixel 4p + k on three lanes misses pixels
    def test_check_catches_wrong_mapping(self):
        def wrong_layout(lanes):
            return [[4 * index + lane if 4 * index + lane < 64 else None for lane in range(lanes)] for index in range(22)]

        with mock.patch.object(model, "pass_pixels", wrong_layout):
            with self.assertRaises(AssertionError):
                model.render_tile_both_lanes([record()] * 3, constant_tables(1000), 64000, 0)


class StreamTest(unittest.TestCase):
    def test_beats(self):
        # sums of 128 and 64 give 31.25 and 15.625 at gain 4000
        edges = [record(ex=1), record(ex=2), record(ex=3)]
        tiles = [[edges[0], edges[1]], EMPTY, [edges[2], EMPTY]]
        result = model.stream_beats(tiles, constant_tables(64), 64000, 5)
        words = [edge.pack() for edge in edges]
        self.assertEqual(result.edge_beats, [(words[0], 0, 0), (words[1], 1, 0), (0, 1, 1), (words[2], 0, 0), (0, 1, 1)])
        self.assertEqual(len(result.pix_beats), 48)
        self.assertEqual(result.pix_beats[:16], [(0x0024_0024_0024_0024, 0)] * 15 + [(0x0024_0024_0024_0024, 1)])
        self.assertEqual(result.pix_beats[16:32], [(0x0005_0005_0005_0005, 0)] * 15 + [(0x0005_0005_0005_0005, 1)])
        self.assertEqual(result.pix_beats[32:], [(0x0015_0015_0015_0015, 0)] * 15 + [(0x0015_0015_0015_0015, 1)])
        self.assertEqual(result.overlong_tiles, 0)

    def test_overlong_and_closing_beat(self):
        tiles = [[record()] * 257, [record()] * 256 + [EMPTY]]
        result = model.stream_beats(tiles, constant_tables(0), 16, 0)
        self.assertEqual(result.overlong_tiles, 1)
        self.assertEqual([result.tiles[0].overlong, result.tiles[1].overlong], [True, False])
        self.assertEqual(len(result.edge_beats), 257 + 257)
        self.assertEqual(result.edge_beats[256], (0, 1, 0))
        self.assertEqual(result.edge_beats[512], (0, 0, 0))
        self.assertEqual(result.edge_beats[513], (0, 1, 1))

    def test_malformed_tiles(self):
        with self.assertRaises(ValueError):
            model.stream_beats([[]], constant_tables(0), 16, 0)
        with self.assertRaises(ValueError):
            model.stream_beats([[EMPTY, record()]], constant_tables(0), 16, 0)


class TileCountTest(unittest.TestCase):
    def test_counts_last_beats_and_wraps(self):
        beats = [(0, 0)] * 15 + [(0, 1)]
        self.assertEqual(model.tile_count(0, beats * 3), 3)
        self.assertEqual(model.tile_count(0xFFFFFFFE, beats * 3), 1)

    def test_empty_tiles_count(self):
        stream = model.stream_beats([EMPTY, EMPTY], Tables(), 16, 0)
        self.assertEqual(model.tile_count(7, stream.pix_beats), 9)


class ClampCountTest(unittest.TestCase):
    def test_levels_at_the_ends_are_not_clamped(self):
        cases = [
            (0, 16, 0, False),
            (0, 16, 4095, False),
            (0, 16, -1, True),
            (0, 16, -4096, True),
            (ONE, 64000, 95, False),
            (ONE, 64000, 96, True),
            (ONE, 64000, -4000, False),
            (ONE, 64000, -4001, True),
            (ONE // 2 - 1, 16, -1, True),
            (ONE // 2, 16, -1, False),
        ]
        for acc, gain, offset, clamped in cases:
            self.assertEqual(model.gray_clamped(acc, gain, offset), clamped, (acc, gain, offset))

    def test_tile_flag(self):
        tables = constant_tables(ONE)
        self.assertFalse(model.render_tile([record()], tables, 64000, 95).clamped)
        self.assertTrue(model.render_tile([record()], tables, 64000, 96).clamped)
        self.assertTrue(model.render_tile([record(sign=1)], tables, 16, 0).clamped)

    # 1.0 at id 8 and above, 0 below: an edge along x through the centres of row 7 gives 1.0 to that row alone
    def test_one_pixel_row(self):
        tables = Tables(lambda angle_bin, d_index, t_index: ONE if d_index >= 8 else 0)
        edge = record(ex=0, ey=7 * 256 + 128, ux=1024)
        result = model.render_tile([edge], tables, 16, 4095)
        self.assertEqual(result.sums, [0] * 56 + [ONE] * 8)
        self.assertTrue(result.clamped)
        self.assertFalse(model.render_tile([edge], tables, 16, 4094).clamped)

    def test_empty_tiles(self):
        for offset, clamped in ((0, False), (4095, False), (-1, True), (-4096, True), (1234, False)):
            self.assertEqual(model.render_tile([], Tables(), 16, offset).clamped, clamped, offset)

    # Row 8 lies below the tile: only the two spare lanes of the last pass reach it
    def test_last_pass_spare_lanes(self):
        tables = Tables(lambda angle_bin, d_index, t_index: ONE if d_index >= 8 else 0)
        edge = record(ex=0, ey=8 * 256 + 128, ux=1024)
        slots = model.slot_sums([edge], tables, lanes=3)
        self.assertEqual(len(slots), 66)
        self.assertEqual(slots[64:], [ONE, ONE])
        self.assertEqual(slots[:64], [0] * 64)
        self.assertEqual(slots[:64], model.render_sums([edge], tables, lanes=3))
        self.assertTrue(model.gray_clamped(slots[64], 16, 4095))
        self.assertFalse(model.render_tile([edge], tables, 16, 4095).clamped)

    def test_four_lanes_have_no_spare_slot(self):
        self.assertEqual(len(model.slot_sums([record()], constant_tables(1), lanes=4)), 64)

    def test_count_saturates(self):
        clamped = model.render_tile([], Tables(), 16, -1)
        clear = model.render_tile([], Tables(), 16, 0)
        self.assertEqual(model.clamp_count(0, [clamped, clear, clamped]), 2)
        self.assertEqual(model.clamp_count(0xFFFE, [clamped] * 3), 0xFFFF)
        self.assertEqual(model.clamp_count(0xFFFF, [clear]), 0xFFFF)

    def test_stream_counts_clamped_tiles(self):
        stream = model.stream_beats([EMPTY, [record()], EMPTY], constant_tables(ONE), 16, -1)
        self.assertEqual(stream.clamped_tiles, 2)
        self.assertEqual([tile.clamped for tile in stream.tiles], [True, False, True])

    def test_register(self):
        register = model.ClampRegister()
        self.assertEqual(register.cycle(), (False, 0))
        self.assertEqual(register.cycle(tile_clamped=True), (True, 1))
        self.assertEqual(register.cycle(), (True, 1))
        self.assertEqual(register.cycle(clear=True), (False, 0))
        self.assertEqual(register.cycle(clear=True), (False, 0))

    def test_clear_and_count_in_one_cycle(self):
        register = model.ClampRegister()
        for _ in range(5):
            register.cycle(tile_clamped=True)
        self.assertEqual(register.cycle(tile_clamped=True, clear=True), (True, 1))

    def test_register_saturates_and_resets(self):
        register = model.ClampRegister()
        for _ in range(0x10001):
            register.cycle(tile_clamped=True)
        self.assertEqual((register.clamped, register.count), (True, 0xFFFF))
        register.reset()
        self.assertEqual((register.clamped, register.count), (False, 0))


if __name__ == "__main__":
    unittest.main()
